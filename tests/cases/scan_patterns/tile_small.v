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

 wire fabric_leaf;
 wire ring_leaf;
 wire ring_gated;
 wire scan_enable;
 wire high;
 wire low;
 wire a_q;
 wire b_q;
 wire b_q_bar;
 wire c_q;
 wire d_q;
 wire e_q;
 wire f_q;
 wire a_d;
 wire b_d;
 wire c_d;
 wire d_d;
 wire e_d;
 wire f_d;
 wire chain0_latch;
 wire chain1_middle;
 wire sum;
 wire carry;
 wire majority;
 wire [15:2] single_d;
 wire [15:2] single_q;

 // CLOCKS
 BUFx2_ASAP7_75t_R fabric_buffer (.A(fabric_clk),
    .Y(fabric_leaf));
 BUFx2_ASAP7_75t_R ring_buffer (.A(cfg_clk),
    .Y(ring_leaf));
 ICGx1_ASAP7_75t_R ring_gate (.CLK(ring_leaf),
    .ENA(cfg_shift),
    .SE(test_mode),
    .GCLK(ring_gated));
 HB1xp67_ASAP7_75t_R scan_enable_buffer (.A(scan_en),
    .Y(scan_enable));
 TIEHIx1_ASAP7_75t_R tie_high (.H(high));
 TIELOx1_ASAP7_75t_R tie_low (.L(low));

 // CHAIN 0: two fabric flops, a latch, one ring flop
 AND2x2_ASAP7_75t_R a_gate (.A(down_link[0]),
    .B(down_link[1]),
    .Y(a_d));
 SDFHx1_ASAP7_75t_R a_flop (.CLK(fabric_leaf),
    .D(a_d),
    .SE(scan_enable),
    .SI(scan_in[0]),
    .QN(a_q));
 XOR2xp5_ASAP7_75t_R b_gate (.A(a_q),
    .B(down_link[2]),
    .Y(b_d));
 SDFHx1_ASAP7_75t_R b_flop (.CLK(fabric_leaf),
    .D(b_d),
    .SE(scan_enable),
    .SI(a_q),
    .QN(b_q));
 INVx1_ASAP7_75t_R b_inverter (.A(b_q),
    .Y(b_q_bar));
 DLLx1_ASAP7_75t_R chain0_lockup (.CLK(fabric_leaf),
    .D(b_q_bar),
    .Q(chain0_latch));
 AO21x1_ASAP7_75t_R c_gate (.A1(b_q),
    .A2(cfg_capture),
    .B(a_q),
    .Y(c_d));
 SDFHx1_ASAP7_75t_R c_flop (.CLK(ring_gated),
    .D(c_d),
    .SE(scan_enable),
    .SI(chain0_latch),
    .QN(c_q));
 BUFx2_ASAP7_75t_R chain0_out (.A(c_q),
    .Y(scan_out[0]));

 // CHAIN 1
 OA211x2_ASAP7_75t_R d_gate (.A1(ring_in[0]),
    .A2(ring_in[1]),
    .B(down_link[3]),
    .C(fabric_rst_n),
    .Y(d_d));
 SDFHx1_ASAP7_75t_R d_flop (.CLK(ring_gated),
    .D(d_d),
    .SE(scan_enable),
    .SI(scan_in[1]),
    .QN(d_q));
 HAxp5_ASAP7_75t_R half_adder (.A(d_q),
    .B(c_q),
    .CON(carry),
    .SN(sum));
 NAND2xp5_ASAP7_75t_R e_gate (.A(sum),
    .B(high),
    .Y(e_d));
 INVx1_ASAP7_75t_R chain1_inverter (.A(d_q),
    .Y(chain1_middle));
 SDFHx1_ASAP7_75t_R e_flop (.CLK(ring_gated),
    .D(e_d),
    .SE(scan_enable),
    .SI(chain1_middle),
    .QN(e_q));
 MAJIxp5_ASAP7_75t_R f_gate (.A(carry),
    .B(e_q),
    .C(down_link[4]),
    .Y(majority));
 OR2x2_ASAP7_75t_R f_or (.A(majority),
    .B(low),
    .Y(f_d));
 SDFHx1_ASAP7_75t_R f_flop (.CLK(ring_gated),
    .D(f_d),
    .SE(scan_enable),
    .SI(e_q),
    .QN(f_q));
 BUFx2_ASAP7_75t_R chain1_out (.A(f_q),
    .Y(scan_out[1]));
 BUFx2_ASAP7_75t_R ring_out_buffer (.A(f_q),
    .Y(ring_out[0]));
 INVx1_ASAP7_75t_R up_link_inverter (.A(b_q),
    .Y(up_link[0]));

 // CHAINS 2 TO 15: one flop each
 NOR2xp33_ASAP7_75t_R single_gate_2 (.A(down_link[5]),
    .B(a_q),
    .Y(single_d[2]));
 XNOR2xp5_ASAP7_75t_R single_gate_3 (.A(down_link[6]),
    .B(single_q[2]),
    .Y(single_d[3]));
 OR3x1_ASAP7_75t_R single_gate_4 (.A(down_link[7]),
    .B(down_link[8]),
    .C(single_q[3]),
    .Y(single_d[4]));
 AOI22xp5_ASAP7_75t_R single_gate_5 (.A1(single_q[4]),
    .A2(down_link[9]),
    .B1(ring_in[2]),
    .B2(d_q),
    .Y(single_d[5]));
 OAI21xp5_ASAP7_75t_R single_gate_6 (.A1(single_q[5]),
    .A2(down_link[10]),
    .B(cfg_shift),
    .Y(single_d[6]));
 AO332x1_ASAP7_75t_R single_gate_7 (.A1(single_q[6]),
    .A2(down_link[11]),
    .A3(down_link[12]),
    .B1(ring_in[3]),
    .B2(e_q),
    .B3(f_q),
    .C1(down_link[13]),
    .C2(single_q[2]),
    .Y(single_d[7]));
 FAx1_ASAP7_75t_R single_gate_8 (.A(single_q[7]),
    .B(down_link[14]),
    .CI(c_q),
    .CON(single_d[8]),
    .SN(single_d[9]));
 XOR2xp5_ASAP7_75t_R single_gate_10 (.A(single_q[8]),
    .B(single_q[9]),
    .Y(single_d[10]));
 AND2x2_ASAP7_75t_R single_gate_11 (.A(single_q[10]),
    .B(down_link[15]),
    .Y(single_d[11]));
 INVx1_ASAP7_75t_R single_gate_12 (.A(single_q[11]),
    .Y(single_d[12]));
 NAND2xp5_ASAP7_75t_R single_gate_13 (.A(single_q[12]),
    .B(ring_in[4]),
    .Y(single_d[13]));
 BUFx2_ASAP7_75t_R single_gate_14 (.A(single_q[13]),
    .Y(single_d[14]));
 XNOR2xp5_ASAP7_75t_R single_gate_15 (.A(single_q[14]),
    .B(a_q),
    .Y(single_d[15]));
 SDFHx1_ASAP7_75t_R single_flop_2 (.CLK(fabric_leaf),
    .D(single_d[2]),
    .SE(scan_enable),
    .SI(scan_in[2]),
    .QN(single_q[2]));
 SDFHx1_ASAP7_75t_R single_flop_3 (.CLK(fabric_leaf),
    .D(single_d[3]),
    .SE(scan_enable),
    .SI(scan_in[3]),
    .QN(single_q[3]));
 SDFHx1_ASAP7_75t_R single_flop_4 (.CLK(fabric_leaf),
    .D(single_d[4]),
    .SE(scan_enable),
    .SI(scan_in[4]),
    .QN(single_q[4]));
 SDFHx1_ASAP7_75t_R single_flop_5 (.CLK(fabric_leaf),
    .D(single_d[5]),
    .SE(scan_enable),
    .SI(scan_in[5]),
    .QN(single_q[5]));
 SDFHx1_ASAP7_75t_R single_flop_6 (.CLK(ring_gated),
    .D(single_d[6]),
    .SE(scan_enable),
    .SI(scan_in[6]),
    .QN(single_q[6]));
 SDFHx1_ASAP7_75t_R single_flop_7 (.CLK(ring_gated),
    .D(single_d[7]),
    .SE(scan_enable),
    .SI(scan_in[7]),
    .QN(single_q[7]));
 SDFHx1_ASAP7_75t_R single_flop_8 (.CLK(ring_gated),
    .D(single_d[8]),
    .SE(scan_enable),
    .SI(scan_in[8]),
    .QN(single_q[8]));
 SDFHx1_ASAP7_75t_R single_flop_9 (.CLK(ring_gated),
    .D(single_d[9]),
    .SE(scan_enable),
    .SI(scan_in[9]),
    .QN(single_q[9]));
 SDFHx1_ASAP7_75t_R single_flop_10 (.CLK(fabric_leaf),
    .D(single_d[10]),
    .SE(scan_enable),
    .SI(scan_in[10]),
    .QN(single_q[10]));
 SDFHx1_ASAP7_75t_R single_flop_11 (.CLK(fabric_leaf),
    .D(single_d[11]),
    .SE(scan_enable),
    .SI(scan_in[11]),
    .QN(single_q[11]));
 SDFHx1_ASAP7_75t_R single_flop_12 (.CLK(fabric_leaf),
    .D(single_d[12]),
    .SE(scan_enable),
    .SI(scan_in[12]),
    .QN(single_q[12]));
 SDFHx1_ASAP7_75t_R single_flop_13 (.CLK(fabric_leaf),
    .D(single_d[13]),
    .SE(scan_enable),
    .SI(scan_in[13]),
    .QN(single_q[13]));
 SDFHx1_ASAP7_75t_R single_flop_14 (.CLK(fabric_leaf),
    .D(single_d[14]),
    .SE(scan_enable),
    .SI(scan_in[14]),
    .QN(single_q[14]));
 SDFHx1_ASAP7_75t_R single_flop_15 (.CLK(fabric_leaf),
    .D(single_d[15]),
    .SE(scan_enable),
    .SI(scan_in[15]),
    .QN(single_q[15]));
 BUFx2_ASAP7_75t_R single_out_2 (.A(single_q[2]),
    .Y(scan_out[2]));
 BUFx2_ASAP7_75t_R single_out_3 (.A(single_q[3]),
    .Y(scan_out[3]));
 BUFx2_ASAP7_75t_R single_out_4 (.A(single_q[4]),
    .Y(scan_out[4]));
 BUFx2_ASAP7_75t_R single_out_5 (.A(single_q[5]),
    .Y(scan_out[5]));
 BUFx2_ASAP7_75t_R single_out_6 (.A(single_q[6]),
    .Y(scan_out[6]));
 BUFx2_ASAP7_75t_R single_out_7 (.A(single_q[7]),
    .Y(scan_out[7]));
 BUFx2_ASAP7_75t_R single_out_8 (.A(single_q[8]),
    .Y(scan_out[8]));
 BUFx2_ASAP7_75t_R single_out_9 (.A(single_q[9]),
    .Y(scan_out[9]));
 BUFx2_ASAP7_75t_R single_out_10 (.A(single_q[10]),
    .Y(scan_out[10]));
 BUFx2_ASAP7_75t_R single_out_11 (.A(single_q[11]),
    .Y(scan_out[11]));
 BUFx2_ASAP7_75t_R single_out_12 (.A(single_q[12]),
    .Y(scan_out[12]));
 BUFx2_ASAP7_75t_R single_out_13 (.A(single_q[13]),
    .Y(scan_out[13]));
 BUFx2_ASAP7_75t_R single_out_14 (.A(single_q[14]),
    .Y(scan_out[14]));
 BUFx2_ASAP7_75t_R single_out_15 (.A(single_q[15]),
    .Y(scan_out[15]));
endmodule
