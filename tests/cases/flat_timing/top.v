module efpga_top (cfg_clk,
    data_in,
    data_out);
 input cfg_clk;
 input data_in;
 output [7:0] data_out;

 wire tree1;
 wire tree2;
 wire tree3;
 wire tree4;

 BUFx2_ASAP7_75t_R tree_buffer1 (.A(cfg_clk),
    .Y(tree1));
 BUFx2_ASAP7_75t_R tree_buffer2 (.A(tree1),
    .Y(tree2));
 BUFx2_ASAP7_75t_R tree_buffer3 (.A(tree2),
    .Y(tree3));
 BUFx2_ASAP7_75t_R tree_buffer4 (.A(tree3),
    .Y(tree4));
 efpga_tile \g_tile[0].u_tile  (.fabric_clk(tree4),
    .cfg_clk(cfg_clk),
    .data_in(data_in),
    .data_out(data_out[0]));
 efpga_tile \g_tile[1].u_tile  (.fabric_clk(tree4),
    .cfg_clk(cfg_clk),
    .data_in(data_in),
    .data_out(data_out[1]));
 efpga_tile \g_tile[2].u_tile  (.fabric_clk(tree4),
    .cfg_clk(cfg_clk),
    .data_in(data_in),
    .data_out(data_out[2]));
 efpga_tile \g_tile[3].u_tile  (.fabric_clk(tree4),
    .cfg_clk(cfg_clk),
    .data_in(data_in),
    .data_out(data_out[3]));
 efpga_tile \g_tile[4].u_tile  (.fabric_clk(tree4),
    .cfg_clk(cfg_clk),
    .data_in(data_in),
    .data_out(data_out[4]));
 efpga_tile \g_tile[5].u_tile  (.fabric_clk(tree4),
    .cfg_clk(cfg_clk),
    .data_in(data_in),
    .data_out(data_out[5]));
 efpga_tile \g_tile[6].u_tile  (.fabric_clk(tree4),
    .cfg_clk(cfg_clk),
    .data_in(data_in),
    .data_out(data_out[6]));
 efpga_tile \g_tile[7].u_tile  (.fabric_clk(tree4),
    .cfg_clk(cfg_clk),
    .data_in(data_in),
    .data_out(data_out[7]));
endmodule
