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

 wire chain0_middle;
 wire chain1_middle;
 wire chain2_middle;
 wire chain3_middle;
 wire chain4_middle;
 wire chain5_middle;
 wire chain6_middle;
 wire chain7_middle;
 wire chain8_middle;
 wire chain9_middle;
 wire chain10_middle;
 wire chain11_middle;
 wire chain12_middle;
 wire chain13_middle;
 wire chain14_middle;
 wire chain15_middle;

 SDFHx1_ASAP7_75t_R chain0_first (.CLK(fabric_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[0]),
    .QN(chain0_middle));
 SDFHx1_ASAP7_75t_R chain0_second (.CLK(fabric_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain0_middle),
    .QN(scan_out[0]));
 SDFHx1_ASAP7_75t_R chain1_first (.CLK(fabric_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[1]),
    .QN(chain1_middle));
 SDFHx1_ASAP7_75t_R chain1_second (.CLK(fabric_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain1_middle),
    .QN(scan_out[1]));
 SDFHx1_ASAP7_75t_R chain2_first (.CLK(fabric_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[2]),
    .QN(chain2_middle));
 SDFHx1_ASAP7_75t_R chain2_second (.CLK(fabric_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain2_middle),
    .QN(scan_out[2]));
 SDFHx1_ASAP7_75t_R chain3_first (.CLK(fabric_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[3]),
    .QN(chain3_middle));
 SDFHx1_ASAP7_75t_R chain3_second (.CLK(fabric_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain3_middle),
    .QN(scan_out[3]));
 SDFHx1_ASAP7_75t_R chain4_first (.CLK(fabric_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[4]),
    .QN(chain4_middle));
 SDFHx1_ASAP7_75t_R chain4_second (.CLK(fabric_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain4_middle),
    .QN(scan_out[4]));
 SDFHx1_ASAP7_75t_R chain5_first (.CLK(fabric_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[5]),
    .QN(chain5_middle));
 SDFHx1_ASAP7_75t_R chain5_second (.CLK(fabric_clk),
    .D(1'b0),
    .SE(1'b0),
    .SI(chain5_middle),
    .QN(scan_out[5]));
 SDFHx1_ASAP7_75t_R chain6_first (.CLK(fabric_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[6]),
    .QN(chain6_middle));
 SDFHx1_ASAP7_75t_R chain6_second (.CLK(fabric_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain6_middle),
    .QN(scan_out[6]));
 SDFHx1_ASAP7_75t_R chain7_first (.CLK(fabric_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[7]),
    .QN(chain7_middle));
 SDFHx1_ASAP7_75t_R chain7_second (.CLK(fabric_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain7_middle),
    .QN(scan_out[7]));
 SDFHx1_ASAP7_75t_R chain8_first (.CLK(fabric_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[8]),
    .QN(chain8_middle));
 SDFHx1_ASAP7_75t_R chain8_second (.CLK(fabric_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain8_middle),
    .QN(scan_out[8]));
 SDFHx1_ASAP7_75t_R chain9_first (.CLK(fabric_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[9]),
    .QN(chain9_middle));
 SDFHx1_ASAP7_75t_R chain9_second (.CLK(fabric_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain9_middle),
    .QN(scan_out[9]));
 SDFHx1_ASAP7_75t_R chain10_first (.CLK(fabric_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[10]),
    .QN(chain10_middle));
 SDFHx1_ASAP7_75t_R chain10_second (.CLK(fabric_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain10_middle),
    .QN(scan_out[10]));
 SDFHx1_ASAP7_75t_R chain11_first (.CLK(fabric_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[11]),
    .QN(chain11_middle));
 SDFHx1_ASAP7_75t_R chain11_second (.CLK(fabric_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain11_middle),
    .QN(scan_out[11]));
 SDFHx1_ASAP7_75t_R chain12_first (.CLK(fabric_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[12]),
    .QN(chain12_middle));
 SDFHx1_ASAP7_75t_R chain12_second (.CLK(fabric_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain12_middle),
    .QN(scan_out[12]));
 SDFHx1_ASAP7_75t_R chain13_first (.CLK(fabric_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[13]),
    .QN(chain13_middle));
 SDFHx1_ASAP7_75t_R chain13_second (.CLK(fabric_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain13_middle),
    .QN(scan_out[13]));
 SDFHx1_ASAP7_75t_R chain14_first (.CLK(fabric_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[14]),
    .QN(chain14_middle));
 SDFHx1_ASAP7_75t_R chain14_second (.CLK(fabric_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain14_middle),
    .QN(scan_out[14]));
 SDFHx1_ASAP7_75t_R chain15_first (.CLK(fabric_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[15]),
    .QN(chain15_middle));
 SDFHx1_ASAP7_75t_R chain15_second (.CLK(fabric_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain15_middle),
    .QN(scan_out[15]));
endmodule
