// Spine crossbar between the tiles, the SoC ports and the block RAM fields.
module efpga_spine (
    input  logic                 fabric_clk,          // gated user fabric clock
    input  logic                 user_reset,
    input  logic                 cfg_clk,
    input  logic                 cfg_shift,
    input  logic                 test_mode,
    input  logic [7:0]           ring_a_in,
    output logic [7:0]           ring_a_out,
    input  logic [7:0]           ring_b_in,
    output logic [7:0]           ring_b_out,
    input  logic [127:0]         soc_in,
    output logic [127:0]         soc_out,
    input  logic [7:0][63:0]     up_link,             // [tile]
    output logic [7:0][63:0]     down_link,           // [tile]
    input  logic [7:0][63:0]     bram_read_data,      // [block RAM]
    output logic [7:0][63:0]     bram_write_data,
    output logic [7:0][7:0]      bram_byte_mask,
    output logic [7:0][6:0]      bram_write_address,
    output logic [7:0][6:0]      bram_read_address,
    output logic [7:0]           bram_write_enable,
    output logic [7:0]           bram_read_enable
);

    // Each column holds 64 down-link selects and then six field selects.
    localparam int SEGMENT_POSITIONS = 129;
    localparam int COLUMN_BITS = 210;
    localparam int FIELD_BASE = 192;
    localparam int SOC_OUT_BASE = 840;

    logic [1:0][8*SEGMENT_POSITIONS-1:0] select_bits;   // [row]
    logic [127:0]                        soc_in_q;
    logic [7:0][63:0]                    down_link_q;
    logic [127:0]                        soc_out_q;
    logic [7:0][63:0]                    down_link_next;
    logic [127:0]                        soc_out_next;

    // CONFIGURATION SEGMENTS

    ring_segment #(
        .POSITIONS (SEGMENT_POSITIONS)
    ) u_segment_a (
        .cfg_clk   (cfg_clk),
        .cfg_shift (cfg_shift),
        .test_mode (test_mode),
        .lane_in   (ring_a_in),
        .lane_out  (ring_a_out),
        .bits      (select_bits[0])
    );

    ring_segment #(
        .POSITIONS (SEGMENT_POSITIONS)
    ) u_segment_b (
        .cfg_clk   (cfg_clk),
        .cfg_shift (cfg_shift),
        .test_mode (test_mode),
        .lane_in   (ring_b_in),
        .lane_out  (ring_b_out),
        .bits      (select_bits[1])
    );

    // DOWN-LINK MUXES

    for (genvar row = 0; row < 2; row++) begin : g_row
        for (genvar column = 0; column < 4; column++) begin : g_column
            localparam int TILE = 4 * row + column;
            localparam int OTHER_ROW = 4 * (1 - row);
            localparam int COLUMN_BASE = COLUMN_BITS * (3 - column);

            for (genvar link = 0; link < 64; link++) begin : g_link
                logic [7:0] candidates;
                logic [2:0] select;

                assign select = select_bits[row][COLUMN_BASE + 3 * link +: 3];

                assign candidates[0] = up_link[OTHER_ROW + column][link];
                assign candidates[1] = up_link[4 * row + (column ^ 1)][link];
                assign candidates[2] = up_link[OTHER_ROW + (column ^ 1)][link];
                assign candidates[3] = bram_read_data[2 * column][link];
                assign candidates[4] = bram_read_data[2 * column + 1][link];
                assign candidates[5] = soc_in_q[64 * row + link];

                if (link < 32) begin : g_same_row
                    assign candidates[6] = up_link[4 * row + (column ^ 2)][link];
                    assign candidates[7] = up_link[4 * row + (column ^ 3)][link];
                end else begin : g_other_row
                    assign candidates[6] = up_link[OTHER_ROW + (column ^ 2)][link - 32];
                    assign candidates[7] = up_link[OTHER_ROW + (column ^ 3)][link - 32];
                end

                assign down_link_next[TILE][link] = candidates[select];
            end
        end
    end

    // SOC OUTPUT MUXES

    for (genvar half = 0; half < 2; half++) begin : g_half
        for (genvar link = 0; link < 64; link++) begin : g_link
            logic [7:0] candidates;
            logic [2:0] select;

            assign select = select_bits[half][SOC_OUT_BASE + 3 * link +: 3];

            assign candidates[0] = up_link[4 * half][link];
            assign candidates[1] = up_link[4 * (1 - half)][link];
            assign candidates[2] = up_link[4 * half + 1][link];
            assign candidates[3] = up_link[4 * (1 - half) + 1][link];
            assign candidates[4] = bram_read_data[0][link];
            assign candidates[5] = bram_read_data[1][link];
            assign candidates[7] = bram_read_data[2 + half][link];

            if (link < 32) begin : g_column_2
                assign candidates[6] = up_link[4 * half + 2][link];
            end else begin : g_column_3
                assign candidates[6] = up_link[4 * half + 3][link - 32];
            end

            assign soc_out_next[64 * half + link] = candidates[select];
        end
    end

    // BLOCK RAM FIELDS

    // Block RAM 2x sits in segment A and 2x + 1 in segment B, both under column x.
    for (genvar bram = 0; bram < 8; bram++) begin : g_bram
        localparam int COLUMN = bram / 2;
        localparam int ROW = bram % 2;
        localparam int FIELD_OFFSET = COLUMN_BITS * (3 - COLUMN) + FIELD_BASE;

        logic [7:0][63:0] groups;
        logic [5:0][63:0] field_groups;   // write data, mask, write address, read address, write enable, read enable

        assign groups[0] = up_link[COLUMN];
        assign groups[1] = up_link[4 + COLUMN];
        assign groups[2] = up_link[COLUMN ^ 1];
        assign groups[3] = up_link[4 + (COLUMN ^ 1)];
        assign groups[4] = soc_in_q[63:0];
        assign groups[5] = soc_in_q[127:64];
        assign groups[6] = '1;
        assign groups[7] = '0;

        for (genvar field = 0; field < 6; field++) begin : g_field
            logic [2:0] select;

            assign select = select_bits[ROW][FIELD_OFFSET + 3 * field +: 3];
            assign field_groups[field] = groups[select];
        end

        assign bram_write_data[bram] = field_groups[0][63:0];
        assign bram_byte_mask[bram] = field_groups[1][31:24];
        assign bram_write_address[bram] = field_groups[2][6:0];
        assign bram_read_address[bram] = field_groups[3][14:8];
        assign bram_write_enable[bram] = field_groups[4][16];
        assign bram_read_enable[bram] = field_groups[5][17];
    end

    // SPINE REGISTERS

    always_ff @(posedge fabric_clk) begin
        if (user_reset) begin
            soc_in_q <= '0;
        end else begin
            soc_in_q <= soc_in;
        end
    end

    always_ff @(posedge fabric_clk) begin
        if (user_reset) begin
            down_link_q <= '0;
        end else begin
            down_link_q <= down_link_next;
        end
    end

    always_ff @(posedge fabric_clk) begin
        if (user_reset) begin
            soc_out_q <= '0;
        end else begin
            soc_out_q <= soc_out_next;
        end
    end

    assign down_link = down_link_q;
    assign soc_out = soc_out_q;

endmodule
