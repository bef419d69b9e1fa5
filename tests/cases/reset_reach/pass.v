module efpga_top (fabric_clk,
    cfg_clk,
    fabric_rst_n,
    cfg_rst_n,
    scan_en,
    scan_in,
    soc_in,
    soc_out,
    scan_out);
 input fabric_clk;
 input cfg_clk;
 input fabric_rst_n;
 input cfg_rst_n;
 input scan_en;
 input scan_in;
 input [1:0] soc_in;
 output [1:0] soc_out;
 output [1:0] scan_out;

 wire fabric_rst;
 wire fabric_stage1;
 wire fabric_stage1_n;
 wire fabric_stage2;
 wire fabric_reset;
 wire chain;
 wire tile_reset_n;
 wire tile_reset_next;
 wire cfg_rst_buffered;
 wire cfg_stage1;
 wire cfg_stage1_buffered;
 wire cfg_stage2;
 wire ring_next;
 wire ring_q;
 wire tie_high;
 wire tile_scan_out;

 INVx1_ASAP7_75t_R input_inverter (.A(fabric_rst_n),
    .Y(fabric_rst));
 DFFHQNx1_ASAP7_75t_R \u_fabric_reset_sync.stage1_q  (.CLK(fabric_clk),
    .D(fabric_rst),
    .QN(fabric_stage1));
 INVx1_ASAP7_75t_R stage_inverter (.A(fabric_stage1),
    .Y(fabric_stage1_n));
 SDFHx1_ASAP7_75t_R \u_fabric_reset_sync.stage2_q  (.CLK(fabric_clk),
    .D(fabric_stage1_n),
    .SE(scan_en),
    .SI(scan_in),
    .QN(fabric_stage2));
 SDFHx1_ASAP7_75t_R \u_fabric_control.hold_stage  (.CLK(fabric_clk),
    .D(soc_in[0]),
    .SE(scan_en),
    .SI(fabric_stage1),
    .QN(chain));
 INVx1_ASAP7_75t_R reset_inverter (.A(fabric_stage2),
    .Y(fabric_reset));
 NOR2xp33_ASAP7_75t_R tile_reset_gate (.A(fabric_reset),
    .B(chain),
    .Y(tile_reset_next));
 DFFASRHQNx1_ASAP7_75t_R \u_fabric_control.tile_reset_n  (.CLK(fabric_clk),
    .D(tile_reset_next),
    .RESETN(tie_high),
    .SETN(tie_high),
    .QN(tile_reset_n));
 efpga_tile \g_tile[0].u_tile  (.fabric_clk(fabric_clk),
    .fabric_rst_n(tile_reset_n),
    .down_link({soc_in[1],
    fabric_reset}),
    .up_link({soc_out[1],
    soc_out[0]}),
    .scan_in({scan_in,
    fabric_stage1}),
    .scan_out({scan_out[1],
    tile_scan_out}));
 TIEHIx1_ASAP7_75t_R tie (.H(tie_high));

 BUFx2_ASAP7_75t_R input_buffer (.A(cfg_rst_n),
    .Y(cfg_rst_buffered));
 DFFHQNx1_ASAP7_75t_R \u_cfg_reset_sync.stage1_q  (.CLK(cfg_clk),
    .D(cfg_rst_buffered),
    .QN(cfg_stage1));
 BUFx2_ASAP7_75t_R hold_buffer (.A(cfg_stage1),
    .Y(cfg_stage1_buffered));
 DFFHQNx1_ASAP7_75t_R \u_cfg_reset_sync.stage2_q  (.CLK(cfg_clk),
    .D(cfg_stage1_buffered),
    .QN(cfg_stage2));
 NAND2xp5_ASAP7_75t_R ring_gate (.A(cfg_stage2),
    .B(soc_in[1]),
    .Y(ring_next));
 DFFHQNx1_ASAP7_75t_R \u_ring_controller.state  (.CLK(cfg_clk),
    .D(ring_next),
    .QN(ring_q));
 DLLx1_ASAP7_75t_R scan_lockup_0_end (.CLK(cfg_clk),
    .D(cfg_stage1),
    .Q(scan_out[0]));
 TAPCELL_ASAP7_75t_R TAP_0 ();
endmodule
