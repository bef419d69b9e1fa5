// Written for tests/test_bist_replay.py: the flop of a probed register and a
// tie cell that layout named after it, as in the final top netlist.
module efpga_top (tck, trst_n);
  input tck;
  input trst_n;
  wire net1;
  wire request_qn;
  DFFASRHQNx1_ASAP7_75t_R \u_jtag_tap.bist_start_request$_DFFE_PN0P_  (.CLK(tck),
    .D(net1),
    .QN(request_qn),
    .RESETN(trst_n),
    .SETN(net1));
  TIEHIx1_ASAP7_75t_L \u_jtag_tap.bist_start_request$_DFFE_PN0P__6332  (.H(net1));
endmodule
