module efpga_tile (data_in,
    data_out);
 input data_in;
 output data_out;

 wire stage1;
 wire stage2;
 wire stage3;
 wire stage4;
 wire stage5;
 wire stage6;
 wire stage7;
 wire stage8;
 wire stage9;

 TAPCELL_ASAP7_75t_R tap1 ();
 FILLER_ASAP7_75t_R fill1 ();
 INVx1_ASAP7_75t_SL inverter1 (.A(data_in),
    .Y(stage1));
 INVx1_ASAP7_75t_SL inverter2 (.A(stage1),
    .Y(stage2));
 INVx1_ASAP7_75t_SL inverter3 (.A(stage2),
    .Y(stage3));
 INVx1_ASAP7_75t_SL inverter4 (.A(stage3),
    .Y(stage4));
 INVx1_ASAP7_75t_L inverter5 (.A(stage4),
    .Y(stage5));
 INVx1_ASAP7_75t_L inverter6 (.A(stage5),
    .Y(stage6));
 INVx1_ASAP7_75t_L inverter7 (.A(stage6),
    .Y(stage7));
 INVx1_ASAP7_75t_R inverter8 (.A(stage7),
    .Y(stage8));
 INVx1_ASAP7_75t_R inverter9 (.A(stage8),
    .Y(stage9));
 INVx1_ASAP7_75t_R inverter10 (.A(stage9),
    .Y(data_out));
endmodule
