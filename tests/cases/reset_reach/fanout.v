module efpga_top (fabric_clk,
    cfg_clk,
    fabric_rst_n,
    cfg_rst_n,
    soc_in,
    soc_out);
 input fabric_clk;
 input cfg_clk;
 input fabric_rst_n;
 input cfg_rst_n;
 input [1:0] soc_in;
 output [1:0] soc_out;

 wire fabric_rst;
 wire fabric_stage1;
 wire fabric_stage1_n;
 wire fabric_stage2;
 wire soc_out_spare;
 wire hold_next;
 wire stop_q;
 wire stop_n;
 wire cfg_stage1;
 wire cfg_stage1_n;
 wire cfg_stage2;

 INVx1_ASAP7_75t_R input_inverter (.A(fabric_rst_n),
    .Y(fabric_rst));
 DFFHQNx1_ASAP7_75t_R \u_fabric_reset_sync.stage1_q  (.CLK(fabric_clk),
    .D(fabric_rst),
    .QN(fabric_stage1));
 INVx1_ASAP7_75t_R stage_inverter (.A(fabric_stage1),
    .Y(fabric_stage1_n));
 DFFHQNx1_ASAP7_75t_R \u_fabric_reset_sync.stage2_q  (.CLK(fabric_clk),
    .D(fabric_stage1_n),
    .QN(fabric_stage2));
 DFFHQNx1_ASAP7_75t_R \u_fabric_control.soc_out_advance  (.CLK(fabric_clk),
    .D(fabric_stage1_n),
    .QN(soc_out_spare));
 NOR2xp33_ASAP7_75t_R hold_gate (.A(fabric_stage1),
    .B(soc_in[0]),
    .Y(hold_next));
 DFFHQNx1_ASAP7_75t_R \u_fabric_control.hold_stage  (.CLK(fabric_clk),
    .D(hold_next),
    .QN(soc_out[1]));
 DLLx1_ASAP7_75t_R \u_fabric_control.stop_latch  (.CLK(fabric_clk),
    .D(fabric_stage1),
    .Q(stop_q));
 INVx1_ASAP7_75t_R stop_inverter (.A(stop_q),
    .Y(stop_n));
 DFFHQNx1_ASAP7_75t_R \u_fabric_control.stop_stage  (.CLK(fabric_clk),
    .D(stop_n),
    .QN(soc_out[0]));

 DFFHQNx1_ASAP7_75t_R \u_cfg_reset_sync.stage1_q  (.CLK(cfg_clk),
    .D(cfg_rst_n),
    .QN(cfg_stage1));
 INVx1_ASAP7_75t_R cfg_stage_inverter (.A(cfg_stage1),
    .Y(cfg_stage1_n));
 DFFHQNx1_ASAP7_75t_R \u_cfg_reset_sync.stage2_q  (.CLK(cfg_clk),
    .D(cfg_stage1_n),
    .QN(cfg_stage2));
endmodule
