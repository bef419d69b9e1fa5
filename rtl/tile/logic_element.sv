// Logic element: four input muxes, a LUT4 and its output flop.
module logic_element #(
    parameter int CANDIDATES = 20
) (
    input  logic                  fabric_clk,
    input  logic                  fabric_reset,
    input  logic [CANDIDATES-1:0] candidates,
    input  logic [35:0]           config_bits,  // truth table, then four 5-bit selects
    output logic                  element_q
);

    logic [15:0] truth_table;
    logic [31:0] choices;
    logic [3:0]  lut_index;
    logic        lut_out;

    assign truth_table = config_bits[15:0];

    // Selects past the last candidate read constant 0
    assign choices = 32'(candidates);

    // INPUT MUXES
    always_comb begin
        for (int input_index = 0; input_index < 4; input_index++) begin
            lut_index[input_index] = choices[config_bits[16 + 5*input_index +: 5]];
        end
    end

    // LUT4
    assign lut_out = truth_table[lut_index];

    // OUTPUT FLOP
    always_ff @(posedge fabric_clk) begin
        if (fabric_reset) begin
            element_q <= 1'b0;
        end else begin
            element_q <= lut_out;
        end
    end

endmodule
