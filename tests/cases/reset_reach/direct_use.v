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

 wire fabric_rst_buffered;
 wire fabric_rst;
 wire fabric_stage1;
 wire fabric_stage1_n;
 wire up_spare;
 wire fabric_stage2;
 wire advance_next;
 wire cfg_stage1;
 wire cfg_stage1_n;
 wire cfg_stage2;

 BUFx2_ASAP7_75t_R input_buffer (.A(fabric_rst_n),
    .Y(fabric_rst_buffered));
 INVx1_ASAP7_75t_R input_inverter (.A(fabric_rst_buffered),
    .Y(fabric_rst));
 DFFHQNx1_ASAP7_75t_R \u_fabric_reset_sync.stage1_q  (.CLK(fabric_clk),
    .D(fabric_rst),
    .QN(fabric_stage1));
 INVx1_ASAP7_75t_R stage_inverter (.A(fabric_stage1),
    .Y(fabric_stage1_n));
 DFFHQNx1_ASAP7_75t_R \u_fabric_reset_sync.stage2_q  (.CLK(fabric_clk),
    .D(fabric_stage1_n),
    .QN(fabric_stage2));
 AND2x2_ASAP7_75t_R advance_gate (.A(fabric_rst_buffered),
    .B(soc_in[0]),
    .Y(advance_next));
 DFFHQNx1_ASAP7_75t_R \u_fabric_control.soc_out_advance  (.CLK(fabric_clk),
    .D(advance_next),
    .QN(soc_out[0]));
 efpga_tile \g_tile[0].u_tile  (.fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_buffered),
    .down_link({soc_in[1],
    fabric_stage2}),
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
