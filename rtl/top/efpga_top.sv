// Embedded FPGA macro: eight tiles around the spine, block RAMs and control.
module efpga_top (
    input  logic         fabric_clk,
    input  logic         cfg_clk,
    input  logic         tck,
    input  logic         fabric_rst_n,
    input  logic         cfg_rst_n,
    input  logic         trst_n,
    input  logic [127:0] soc_in,
    output logic [127:0] soc_out,
    output logic         soc_out_advance,
    input  logic [7:0]   ring_in,
    input  logic         ring_in_valid,
    output logic [7:0]   ring_out,
    output logic         ring_out_valid,
    input  logic         tms,
    input  logic         tdi,
    output logic         tdo,
    input  logic         scan_en,
    input  logic [31:0]  scan_in,
    output logic [31:0]  scan_out
);

    // Clocks and resets
    logic             fabric_root_clk;
    logic             fabric_user_clk;
    logic             fabric_reset;
    logic             cfg_reset;
    logic             test_mode;

    // Fabric control
    logic             gate_enable;
    logic             user_reset;
    logic [7:0]       tile_reset_n;
    logic             bram_user_enable;
    logic             hold_request;
    logic             stop_request;
    logic             hold_ack;
    logic             stop_ack;
    logic             hold_in_force;

    // Ring
    logic             cfg_shift;
    logic             cfg_capture;
    logic [7:0]       ring_head;
    logic [7:0]       ring_tail;
    logic [7:0]       segment_a_out;
    logic [7:0][7:0]  tile_ring_in;
    logic [7:0][7:0]  tile_ring_out;

    // Scan
    logic [7:0][15:0] tile_scan_in;
    logic [7:0][15:0] tile_scan_out;

    // Level links
    logic [7:0][63:0] up_link;
    logic [7:0][63:0] down_link;

    // Block RAM ports
    logic [7:0][63:0] bram_write_data;
    logic [7:0][7:0]  bram_byte_mask;
    logic [7:0][6:0]  bram_write_address;
    logic [7:0][6:0]  bram_read_address;
    logic [7:0]       bram_write_enable;
    logic [7:0]       bram_read_enable;
    logic [7:0][63:0] bram_read_data;
    logic [7:0]       bist_mismatch;

    // BIST
    logic             bist_start_request;
    logic             bist_start_ack;
    logic             bist_active;
    logic             bist_write_enable;
    logic             bist_read_enable;
    logic [6:0]       bist_write_address;
    logic [6:0]       bist_read_address;
    logic             bist_write_value;
    logic             bist_compare_valid;
    logic [7:0]       bist_compare_expect;
    logic [7:0]       bist_write_mask;
    logic             bist_busy;
    logic             bist_done;
    logic             bist_refused;
    logic [7:0]       bist_pass;
    logic [7:0]       bist_fail;
    logic             bist_all_pass;

    // CLOCKS

    clock_mux u_fabric_clock_mux (
        .clk_a    (fabric_clk),
        .clk_b    (cfg_clk),
        .select_b (test_mode),
        .clk_out  (fabric_root_clk)
    );

    clock_gate u_fabric_clock_gate (
        .clk         (fabric_root_clk),
        .enable      (gate_enable),
        .test_enable (test_mode),
        .gated_clk   (fabric_user_clk)
    );

    // RESETS

    reset_sync u_fabric_reset_sync (
        .clk   (fabric_root_clk),
        .rst_n (fabric_rst_n),
        .reset (fabric_reset)
    );

    reset_sync u_cfg_reset_sync (
        .clk   (cfg_clk),
        .rst_n (cfg_rst_n),
        .reset (cfg_reset)
    );

    // CONTROL UNITS


    ring_controller #(
        .RING_BYTES (6018)
    ) u_ring_controller (
        .cfg_clk        (cfg_clk),
        .cfg_reset      (cfg_reset),
        .ring_in        (ring_in),
        .ring_in_valid  (ring_in_valid),
        .ring_out       (ring_out),
        .ring_out_valid (ring_out_valid),
        .ring_head      (ring_head),
        .ring_tail      (ring_tail),
        .cfg_shift      (cfg_shift),
        .cfg_capture    (cfg_capture),
        .hold_request   (hold_request),
        .stop_request   (stop_request),
        .hold_ack       (hold_ack),
        .stop_ack       (stop_ack),
        .bist_busy      (bist_busy),
        .bist_done      (bist_done),
        .bist_pass      (bist_all_pass)
    );

    fabric_control u_fabric_control (
        .clk              (fabric_root_clk),
        .fabric_reset     (fabric_reset),
        .hold_request     (hold_request),
        .stop_request     (stop_request),
        .bist_busy        (bist_busy),
        .gate_enable      (gate_enable),
        .user_reset       (user_reset),
        .tile_reset_n     (tile_reset_n),
        .bram_user_enable (bram_user_enable),
        .soc_out_advance  (soc_out_advance),
        .hold_ack         (hold_ack),
        .stop_ack         (stop_ack),
        .hold_in_force    (hold_in_force)
    );

    bist_sequencer u_bist_sequencer (
        .clk                (fabric_root_clk),
        .fabric_reset       (fabric_reset),
        .start_request      (bist_start_request),
        .start_ack          (bist_start_ack),
        .hold_in_force      (hold_in_force),
        .mismatch           (bist_mismatch),
        .bist_active        (bist_active),
        .bist_write_enable  (bist_write_enable),
        .bist_read_enable   (bist_read_enable),
        .bist_write_address (bist_write_address),
        .bist_read_address  (bist_read_address),
        .bist_write_value   (bist_write_value),
        .bist_write_mask    (bist_write_mask),
        .compare_valid      (bist_compare_valid),
        .compare_expect     (bist_compare_expect),
        .busy               (bist_busy),
        .done               (bist_done),
        .refused            (bist_refused),
        .pass               (bist_pass),
        .fail               (bist_fail),
        .all_pass           (bist_all_pass)
    );

    jtag_tap u_jtag_tap (
        .tck                (tck),
        .trst_n             (trst_n),
        .tms                (tms),
        .tdi                (tdi),
        .tdo                (tdo),
        .test_mode          (test_mode),
        .bist_start_request (bist_start_request),
        .bist_start_ack     (bist_start_ack),
        .bist_done          (bist_done),
        .bist_refused       (bist_refused),
        .bist_pass          (bist_pass),
        .bist_fail          (bist_fail)
    );

    // TILES

    // Ring order: controller, row 0 west to east, segment A, row 1, segment B.
    for (genvar tile = 0; tile < 8; tile++) begin : g_tile
        localparam int ROW = tile / 4;
        localparam int COLUMN = tile % 4;

        if (tile == 0) begin : g_ring_from_controller
            assign tile_ring_in[tile] = ring_head;
        end else if (tile == 4) begin : g_ring_from_segment_a
            assign tile_ring_in[tile] = segment_a_out;
        end else begin : g_ring_from_west
            assign tile_ring_in[tile] = tile_ring_out[tile - 1];
        end

        if (COLUMN == 0) begin : g_scan_from_pins
            assign tile_scan_in[tile] = scan_in[16 * ROW +: 16];
        end else begin : g_scan_from_west
            assign tile_scan_in[tile] = tile_scan_out[tile - 1];
        end

        efpga_tile u_tile (
            .fabric_clk          (fabric_user_clk),
            .cfg_clk             (cfg_clk),
            .fabric_rst_n        (tile_reset_n[tile]),
            .down_link           (down_link[tile]),
            .up_link             (up_link[tile]),
            .cfg_shift           (cfg_shift),
            .cfg_capture         (cfg_capture),
            .ring_in             (tile_ring_in[tile]),
            .ring_out            (tile_ring_out[tile]),
            .scan_in             (tile_scan_in[tile]),
            .scan_out            (tile_scan_out[tile]),
            .scan_en             (scan_en),
            .test_mode           (test_mode)
        );
    end

    // The spine's own scan segments are stitched in after synthesis.
    assign scan_out[15:0] = tile_scan_out[3];
    assign scan_out[31:16] = tile_scan_out[7];

    // SPINE

    efpga_spine u_spine (
        .fabric_clk         (fabric_user_clk),
        .user_reset         (user_reset),
        .cfg_clk            (cfg_clk),
        .cfg_shift          (cfg_shift),
        .test_mode          (test_mode),
        .ring_a_in          (tile_ring_out[3]),
        .ring_a_out         (segment_a_out),
        .ring_b_in          (tile_ring_out[7]),
        .ring_b_out         (ring_tail),
        .soc_in             (soc_in),
        .soc_out            (soc_out),
        .up_link            (up_link),
        .down_link          (down_link),
        .bram_read_data     (bram_read_data),
        .bram_write_data    (bram_write_data),
        .bram_byte_mask     (bram_byte_mask),
        .bram_write_address (bram_write_address),
        .bram_read_address  (bram_read_address),
        .bram_write_enable  (bram_write_enable),
        .bram_read_enable   (bram_read_enable)
    );

    // BLOCK RAMS

    for (genvar bram = 0; bram < 8; bram++) begin : g_bram
        bram_macro u_bram (
            .fabric_clk          (fabric_user_clk),
            .user_enable         (bram_user_enable),
            .write_data          (bram_write_data[bram]),
            .byte_mask           (bram_byte_mask[bram]),
            .write_address       (bram_write_address[bram]),
            .read_address        (bram_read_address[bram]),
            .write_enable        (bram_write_enable[bram]),
            .read_enable         (bram_read_enable[bram]),
            .read_data           (bram_read_data[bram]),
            .bist_active         (bist_active),
            .bist_write_enable   (bist_write_enable),
            .bist_read_enable    (bist_read_enable),
            .bist_write_address  (bist_write_address),
            .bist_read_address   (bist_read_address),
            .bist_write_value    (bist_write_value),
            .bist_write_mask     (bist_write_mask),
            .bist_compare_valid  (bist_compare_valid),
            .bist_compare_expect (bist_compare_expect),
            .bist_mismatch       (bist_mismatch[bram]),
            .test_mode           (test_mode)
        );
    end

endmodule
