module efpga_tile (data_in,
    data_out);
 input data_in;
 output data_out;

 sky130_fd_sc_hd__inv_1 inverter1 (.A(data_in),
    .Y(data_out));
endmodule
