// Reset synchronizer: the pin's assertion and release both pass two flops.
module reset_sync (
    input  logic clk,
    input  logic rst_n,
    output logic reset
);

    logic stage1_q;
    logic stage2_q;

    // The domain's logic uses the reset synchronously, so it must take the
    // assertion at one edge everywhere: no flop here is set from the pin.
    always_ff @(posedge clk) begin
        stage1_q <= ~rst_n;
        stage2_q <= stage1_q;
    end

    assign reset = stage2_q;

endmodule
