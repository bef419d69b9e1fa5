// Written for tests/test_bist_replay.py: two flops that both carry a probed
// register's name, which the probe must refuse.
module efpga_top (tck, d);
  input tck;
  input d;
  wire q0;
  wire q1;
  DFFHQNx1_ASAP7_75t_R \u_jtag_tap.bist_start_request$_DFFE_PN0P_  (.CLK(tck),
    .D(d),
    .QN(q0));
  DFFHQNx1_ASAP7_75t_R \u_jtag_tap.bist_start_request$_DFFE_PN0P__clone  (.CLK(tck),
    .D(d),
    .QN(q1));
endmodule
