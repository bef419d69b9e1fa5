module efpga_top (fabric_clk,
    fabric_rst_n,
    cfg_rst_n,
    soc_out);
 input fabric_clk;
 input fabric_rst_n;
 input cfg_rst_n;
 output soc_out;

 wire fabric_rst;

 sky130_fd_sc_hd__inv_1 input_inverter (.A(fabric_rst_n),
    .Y(fabric_rst));
 DFFHQNx1_ASAP7_75t_R \u_fabric_reset_sync.stage1_q  (.CLK(fabric_clk),
    .D(fabric_rst),
    .QN(soc_out));
endmodule
