module efpga_tile (cfg_capture,
    cfg_clk,
    cfg_shift,
    fabric_clk,
    fabric_rst_n,
    scan_en,
    test_mode,
    down_link,
    ring_in,
    ring_out,
    scan_in,
    scan_out,
    up_link);
 input cfg_capture;
 input cfg_clk;
 input cfg_shift;
 input fabric_clk;
 input fabric_rst_n;
 input scan_en;
 input test_mode;
 input [63:0] down_link;
 input [7:0] ring_in;
 output [7:0] ring_out;
 input [15:0] scan_in;
 output [15:0] scan_out;
 output [63:0] up_link;

 wire chain0_in;
 wire chain0_lockup;
 wire unobserved;
 wire [15:0] first_qn;
 wire [15:0] second_d;

 INVx1_ASAP7_75t_R chain0_invert (.A(scan_in[0]),
    .Y(chain0_in));
 DLLx1_ASAP7_75t_R chain0_tree (.CLK(fabric_clk),
    .D(first_qn[0]),
    .Q(chain0_lockup));
 BUFx2_ASAP7_75t_R up_link_buffer (.A(first_qn[1]),
    .Y(up_link[0]));
 AND2x2_ASAP7_75t_R unobserved_gate (.A(down_link[40]),
    .B(down_link[41]),
    .Y(unobserved));
 SDFHx1_ASAP7_75t_R first_0 (.CLK(fabric_clk),
    .D(down_link[0]),
    .SE(scan_en),
    .SI(chain0_in),
    .QN(first_qn[0]));
 AND2x2_ASAP7_75t_R gate_0 (.A(first_qn[0]),
    .B(down_link[16]),
    .Y(second_d[0]));
 SDFHx1_ASAP7_75t_R second_0 (.CLK(cfg_clk),
    .D(second_d[0]),
    .SE(scan_en),
    .SI(chain0_lockup),
    .QN(scan_out[0]));
 SDFHx1_ASAP7_75t_R first_1 (.CLK(fabric_clk),
    .D(down_link[1]),
    .SE(scan_en),
    .SI(scan_in[1]),
    .QN(first_qn[1]));
 AND2x2_ASAP7_75t_R gate_1 (.A(first_qn[1]),
    .B(down_link[17]),
    .Y(second_d[1]));
 SDFHx1_ASAP7_75t_R second_1 (.CLK(cfg_clk),
    .D(second_d[1]),
    .SE(scan_en),
    .SI(first_qn[1]),
    .QN(scan_out[1]));
 SDFHx1_ASAP7_75t_R first_2 (.CLK(fabric_clk),
    .D(down_link[2]),
    .SE(scan_en),
    .SI(scan_in[2]),
    .QN(first_qn[2]));
 AND2x2_ASAP7_75t_R gate_2 (.A(first_qn[2]),
    .B(down_link[18]),
    .Y(second_d[2]));
 SDFHx1_ASAP7_75t_R second_2 (.CLK(cfg_clk),
    .D(second_d[2]),
    .SE(scan_en),
    .SI(first_qn[2]),
    .QN(scan_out[2]));
 SDFHx1_ASAP7_75t_R first_3 (.CLK(fabric_clk),
    .D(down_link[3]),
    .SE(scan_en),
    .SI(scan_in[3]),
    .QN(first_qn[3]));
 AND2x2_ASAP7_75t_R gate_3 (.A(first_qn[3]),
    .B(down_link[19]),
    .Y(second_d[3]));
 SDFHx1_ASAP7_75t_R second_3 (.CLK(cfg_clk),
    .D(second_d[3]),
    .SE(scan_en),
    .SI(first_qn[3]),
    .QN(scan_out[3]));
 SDFHx1_ASAP7_75t_R first_4 (.CLK(fabric_clk),
    .D(down_link[4]),
    .SE(scan_en),
    .SI(scan_in[4]),
    .QN(first_qn[4]));
 AND2x2_ASAP7_75t_R gate_4 (.A(first_qn[4]),
    .B(down_link[20]),
    .Y(second_d[4]));
 SDFHx1_ASAP7_75t_R second_4 (.CLK(cfg_clk),
    .D(second_d[4]),
    .SE(scan_en),
    .SI(first_qn[4]),
    .QN(scan_out[4]));
 SDFHx1_ASAP7_75t_R first_5 (.CLK(fabric_clk),
    .D(down_link[5]),
    .SE(scan_en),
    .SI(scan_in[5]),
    .QN(first_qn[5]));
 AND2x2_ASAP7_75t_R gate_5 (.A(first_qn[5]),
    .B(down_link[21]),
    .Y(second_d[5]));
 SDFHx1_ASAP7_75t_R second_5 (.CLK(cfg_clk),
    .D(second_d[5]),
    .SE(scan_en),
    .SI(first_qn[5]),
    .QN(scan_out[5]));
 SDFHx1_ASAP7_75t_R first_6 (.CLK(fabric_clk),
    .D(down_link[6]),
    .SE(scan_en),
    .SI(scan_in[6]),
    .QN(first_qn[6]));
 AND2x2_ASAP7_75t_R gate_6 (.A(first_qn[6]),
    .B(down_link[22]),
    .Y(second_d[6]));
 SDFHx1_ASAP7_75t_R second_6 (.CLK(cfg_clk),
    .D(second_d[6]),
    .SE(scan_en),
    .SI(first_qn[6]),
    .QN(scan_out[6]));
 SDFHx1_ASAP7_75t_R first_7 (.CLK(fabric_clk),
    .D(down_link[7]),
    .SE(scan_en),
    .SI(scan_in[7]),
    .QN(first_qn[7]));
 AND2x2_ASAP7_75t_R gate_7 (.A(first_qn[7]),
    .B(down_link[23]),
    .Y(second_d[7]));
 SDFHx1_ASAP7_75t_R second_7 (.CLK(cfg_clk),
    .D(second_d[7]),
    .SE(scan_en),
    .SI(first_qn[7]),
    .QN(scan_out[7]));
 SDFHx1_ASAP7_75t_R first_8 (.CLK(fabric_clk),
    .D(down_link[8]),
    .SE(scan_en),
    .SI(scan_in[8]),
    .QN(first_qn[8]));
 AND2x2_ASAP7_75t_R gate_8 (.A(first_qn[8]),
    .B(down_link[24]),
    .Y(second_d[8]));
 SDFHx1_ASAP7_75t_R second_8 (.CLK(cfg_clk),
    .D(second_d[8]),
    .SE(scan_en),
    .SI(first_qn[8]),
    .QN(scan_out[8]));
 SDFHx1_ASAP7_75t_R first_9 (.CLK(fabric_clk),
    .D(down_link[9]),
    .SE(scan_en),
    .SI(scan_in[9]),
    .QN(first_qn[9]));
 AND2x2_ASAP7_75t_R gate_9 (.A(first_qn[9]),
    .B(down_link[25]),
    .Y(second_d[9]));
 SDFHx1_ASAP7_75t_R second_9 (.CLK(cfg_clk),
    .D(second_d[9]),
    .SE(scan_en),
    .SI(first_qn[9]),
    .QN(scan_out[9]));
 SDFHx1_ASAP7_75t_R first_10 (.CLK(fabric_clk),
    .D(down_link[10]),
    .SE(scan_en),
    .SI(scan_in[10]),
    .QN(first_qn[10]));
 AND2x2_ASAP7_75t_R gate_10 (.A(first_qn[10]),
    .B(down_link[26]),
    .Y(second_d[10]));
 SDFHx1_ASAP7_75t_R second_10 (.CLK(cfg_clk),
    .D(second_d[10]),
    .SE(scan_en),
    .SI(first_qn[10]),
    .QN(scan_out[10]));
 SDFHx1_ASAP7_75t_R first_11 (.CLK(fabric_clk),
    .D(down_link[11]),
    .SE(scan_en),
    .SI(scan_in[11]),
    .QN(first_qn[11]));
 AND2x2_ASAP7_75t_R gate_11 (.A(first_qn[11]),
    .B(down_link[27]),
    .Y(second_d[11]));
 SDFHx1_ASAP7_75t_R second_11 (.CLK(cfg_clk),
    .D(second_d[11]),
    .SE(scan_en),
    .SI(first_qn[11]),
    .QN(scan_out[11]));
 SDFHx1_ASAP7_75t_R first_12 (.CLK(fabric_clk),
    .D(down_link[12]),
    .SE(scan_en),
    .SI(scan_in[12]),
    .QN(first_qn[12]));
 AND2x2_ASAP7_75t_R gate_12 (.A(first_qn[12]),
    .B(down_link[28]),
    .Y(second_d[12]));
 SDFHx1_ASAP7_75t_R second_12 (.CLK(cfg_clk),
    .D(second_d[12]),
    .SE(scan_en),
    .SI(first_qn[12]),
    .QN(scan_out[12]));
 SDFHx1_ASAP7_75t_R first_13 (.CLK(fabric_clk),
    .D(down_link[13]),
    .SE(scan_en),
    .SI(scan_in[13]),
    .QN(first_qn[13]));
 AND2x2_ASAP7_75t_R gate_13 (.A(first_qn[13]),
    .B(down_link[29]),
    .Y(second_d[13]));
 SDFHx1_ASAP7_75t_R second_13 (.CLK(cfg_clk),
    .D(second_d[13]),
    .SE(scan_en),
    .SI(first_qn[13]),
    .QN(scan_out[13]));
 SDFHx1_ASAP7_75t_R first_14 (.CLK(fabric_clk),
    .D(down_link[14]),
    .SE(scan_en),
    .SI(scan_in[14]),
    .QN(first_qn[14]));
 AND2x2_ASAP7_75t_R gate_14 (.A(first_qn[14]),
    .B(down_link[30]),
    .Y(second_d[14]));
 SDFHx1_ASAP7_75t_R second_14 (.CLK(cfg_clk),
    .D(second_d[14]),
    .SE(scan_en),
    .SI(first_qn[14]),
    .QN(scan_out[14]));
 SDFHx1_ASAP7_75t_R first_15 (.CLK(fabric_clk),
    .D(down_link[15]),
    .SE(scan_en),
    .SI(scan_in[15]),
    .QN(first_qn[15]));
 AND2x2_ASAP7_75t_R gate_15 (.A(first_qn[15]),
    .B(down_link[31]),
    .Y(second_d[15]));
 SDFHx1_ASAP7_75t_R second_15 (.CLK(cfg_clk),
    .D(second_d[15]),
    .SE(scan_en),
    .SI(first_qn[15]),
    .QN(scan_out[15]));
endmodule
