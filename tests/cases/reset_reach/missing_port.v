module efpga_top (fabric_clk,
    fabric_rst_n,
    soc_out);
 input fabric_clk;
 input fabric_rst_n;
 output soc_out;

 wire fabric_rst;
 wire fabric_stage1;
 wire fabric_stage1_n;

 INVx1_ASAP7_75t_R input_inverter (.A(fabric_rst_n),
    .Y(fabric_rst));
 DFFHQNx1_ASAP7_75t_R \u_fabric_reset_sync.stage1_q  (.CLK(fabric_clk),
    .D(fabric_rst),
    .QN(fabric_stage1));
 INVx1_ASAP7_75t_R stage_inverter (.A(fabric_stage1),
    .Y(fabric_stage1_n));
 DFFHQNx1_ASAP7_75t_R \u_fabric_reset_sync.stage2_q  (.CLK(fabric_clk),
    .D(fabric_stage1_n),
    .QN(soc_out));
endmodule
