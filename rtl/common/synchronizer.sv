// Two-flop synchronizer for a level signal from another clock domain.
module synchronizer (
    input  logic clk,
    input  logic async_in,
    output logic sync_out
);

    logic stage1_q;
    logic stage2_q;

    always_ff @(posedge clk) begin
        stage1_q <= async_in;
        stage2_q <= stage1_q;
    end

    assign sync_out = stage2_q;

endmodule
