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

 wire tie_high;
 wire tie_low;
 wire fabric_stage1;
 wire fabric_stage1_n;
 wire up_spare;
 wire fabric_stage2;
 wire fabric_reset;
 wire hold_next;
 wire hold_q;
 wire tile_reset_n;
 wire cfg_stage1;
 wire cfg_stage1_n;
 wire cfg_stage2;

 TIEHIx1_ASAP7_75t_R tie_1 (.H(tie_high));
 TIELOx1_ASAP7_75t_R tie_0 (.L(tie_low));
 DFFASRHQNx1_ASAP7_75t_R \u_fabric_reset_sync.stage1_q  (.CLK(fabric_clk),
    .D(tie_low),
    .RESETN(tie_high),
    .SETN(fabric_rst_n),
    .QN(fabric_stage1));
 INVx1_ASAP7_75t_R stage_inverter (.A(fabric_stage1),
    .Y(fabric_stage1_n));
 DFFASRHQNx1_ASAP7_75t_R \u_fabric_reset_sync.stage2_q  (.CLK(fabric_clk),
    .D(fabric_stage1_n),
    .RESETN(tie_high),
    .SETN(fabric_rst_n),
    .QN(fabric_stage2));
 INVx1_ASAP7_75t_R reset_inverter (.A(fabric_stage2),
    .Y(fabric_reset));
 OR2x2_ASAP7_75t_R hold_gate (.A(fabric_reset),
    .B(soc_in[0]),
    .Y(hold_next));
 DFFHQNx1_ASAP7_75t_R \u_fabric_control.hold_stage  (.CLK(fabric_clk),
    .D(hold_next),
    .QN(hold_q));
 DFFHQNx1_ASAP7_75t_R \u_fabric_control.soc_out_advance  (.CLK(fabric_clk),
    .D(fabric_stage2),
    .QN(soc_out[0]));
 DFFHQNx1_ASAP7_75t_R \u_fabric_control.tile_reset_n  (.CLK(fabric_clk),
    .D(fabric_reset),
    .QN(tile_reset_n));
 efpga_tile \g_tile[0].u_tile  (.fabric_clk(fabric_clk),
    .fabric_rst_n(tile_reset_n),
    .down_link({soc_in[1],
    hold_q}),
    .up_link({soc_out[1],
    up_spare}));

 DFFHQNx1_ASAP7_75t_R \u_cfg_reset_sync.stage1_q  (.CLK(cfg_clk),
    .D(cfg_rst_n),
    .QN(cfg_stage1));
 INVx1_ASAP7_75t_R cfg_stage_inverter (.A(cfg_stage1),
    .Y(cfg_stage1_n));
 DFFHQNx1_ASAP7_75t_R \u_cfg_reset_sync.stage2_q  (.CLK(cfg_clk),
    .D(cfg_stage1_n),
    .QN(cfg_stage2));
endmodule
