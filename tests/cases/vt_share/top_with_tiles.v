module efpga_top (data_in,
    data_out);
 input data_in;
 output [7:0] data_out;

 wire buffered;

 BUFx2_ASAP7_75t_R input1 (.A(data_in),
    .Y(buffered));
 fakeregfile_128x64 \g_bram[0].u_bram.u_macro  (.rclk(buffered));
 efpga_tile \g_tile[0].u_tile  (.data_in(buffered),
    .data_out(data_out[0]));
 efpga_tile \g_tile[1].u_tile  (.data_in(buffered),
    .data_out(data_out[1]));
 efpga_tile \g_tile[2].u_tile  (.data_in(buffered),
    .data_out(data_out[2]));
 efpga_tile \g_tile[3].u_tile  (.data_in(buffered),
    .data_out(data_out[3]));
 efpga_tile \g_tile[4].u_tile  (.data_in(buffered),
    .data_out(data_out[4]));
 efpga_tile \g_tile[5].u_tile  (.data_in(buffered),
    .data_out(data_out[5]));
 efpga_tile \g_tile[6].u_tile  (.data_in(buffered),
    .data_out(data_out[6]));
 efpga_tile \g_tile[7].u_tile  (.data_in(buffered),
    .data_out(data_out[7]));
endmodule
