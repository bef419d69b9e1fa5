module efpga_tile (fabric_clk,
    cfg_clk,
    data_in,
    data_out);
 input fabric_clk;
 input cfg_clk;
 input data_in;
 output data_out;

 wire launched;
 wire stage1;
 wire stage2;
 wire stage3;
 wire stage4;
 wire ring_out;

 DFFHQNx1_ASAP7_75t_R launch (.CLK(fabric_clk),
    .D(data_in),
    .QN(launched));
 INVx1_ASAP7_75t_R inverter1 (.A(launched),
    .Y(stage1));
 INVx1_ASAP7_75t_R inverter2 (.A(stage1),
    .Y(stage2));
 INVx1_ASAP7_75t_R inverter3 (.A(stage2),
    .Y(stage3));
 INVx1_ASAP7_75t_R inverter4 (.A(stage3),
    .Y(stage4));
 DFFHQNx1_ASAP7_75t_R capture (.CLK(fabric_clk),
    .D(stage4),
    .QN(data_out));
 DFFHQNx1_ASAP7_75t_R ring (.CLK(cfg_clk),
    .D(data_in),
    .QN(ring_out));
endmodule
