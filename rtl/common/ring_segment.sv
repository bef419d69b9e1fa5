// Configuration bits of one ring segment, eight lanes shifting on cfg_clk.
module ring_segment #(
    parameter int POSITIONS = 1
) (
    input  logic                      cfg_clk,
    input  logic                      cfg_shift,
    input  logic                      test_mode,
    input  logic [7:0]                lane_in,
    output logic [7:0]                lane_out,
    output logic [8*POSITIONS-1:0]    bits
);

    logic             shift_clk;
    logic [7:0]       config_q [POSITIONS];

    clock_gate u_gate (
        .clk         (cfg_clk),
        .enable      (cfg_shift),
        .test_enable (test_mode),
        .gated_clk   (shift_clk)
    );

    // lane shift
    always_ff @(posedge shift_clk) begin
        config_q[0] <= lane_in;
        for (int position = 1; position < POSITIONS; position++) begin
            config_q[position] <= config_q[position-1];
        end
    end

    always_comb begin
        for (int position = 0; position < POSITIONS; position++) begin
            bits[8*position +: 8] = config_q[position];
        end
    end

    assign lane_out = config_q[POSITIONS-1];

endmodule
