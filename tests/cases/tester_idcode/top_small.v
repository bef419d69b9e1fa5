module efpga_top (fabric_clk,
    cfg_clk,
    tck,
    trst_n,
    tms,
    tdi,
    tdo,
    scan_en,
    data_in,
    scan_in,
    scan_out);
 input fabric_clk;
 input cfg_clk;
 input tck;
 input trst_n;
 input tms;
 input tdi;
 output tdo;
 input scan_en;
 input data_in;
 input [0:0] scan_in;
 output [0:0] scan_out;

 wire test_mode;
 wire first_n;

 jtag_tap u_jtag_tap (.tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .test_mode(test_mode),
    .bist_start_request(),
    .bist_start_ack(1'b0),
    .bist_done(1'b0),
    .bist_refused(1'b0),
    .bist_pass(8'b00000000),
    .bist_fail(8'b00000000));
 SDFHx1_ASAP7_75t_R first (.CLK(cfg_clk),
    .D(data_in),
    .SE(scan_en),
    .SI(scan_in[0]),
    .QN(first_n));
 SDFHx1_ASAP7_75t_R second (.CLK(cfg_clk),
    .D(first_n),
    .SE(scan_en),
    .SI(first_n),
    .QN(scan_out[0]));
endmodule
