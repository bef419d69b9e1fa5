// Fabric hold, root clock stop and user enables, on the ungated fabric clock.
module fabric_control (
    input  logic       clk,
    input  logic       fabric_reset,
    input  logic       hold_request,
    input  logic       stop_request,
    input  logic       bist_busy,
    output logic       gate_enable,
    output logic       user_reset,
    output logic [7:0] tile_reset_n,
    output logic       bram_user_enable,
    output logic       soc_out_advance,
    output logic       hold_ack,
    output logic       stop_ack,
    output logic       hold_in_force
);

    logic hold_sync;
    logic stop_sync;
    logic hold_next;
    logic gate_next;
    logic tile_hold;   // copy of the tiles' own reset input register
    logic hold_reached;
    logic release_reached;

    // REQUEST SYNCHRONIZERS
    synchronizer u_hold_sync (
        .clk      (clk),
        .async_in (hold_request),
        .sync_out (hold_sync)
    );

    synchronizer u_stop_sync (
        .clk      (clk),
        .async_in (stop_request),
        .sync_out (stop_sync)
    );

    assign hold_in_force = hold_sync;

    // NEXT HOLD AND GATE
    assign hold_next = hold_sync | fabric_reset | bist_busy;

    assign gate_next = fabric_reset | bist_busy | ~stop_sync;

    // HOLD AND GATE REGISTERS
    always_ff @(posedge clk) begin
        if (fabric_reset) begin
            gate_enable <= 1'b1;
            user_reset <= 1'b1;
            tile_reset_n <= '0;
            bram_user_enable <= 1'b0;
            soc_out_advance <= 1'b0;
        end else begin
            gate_enable <= gate_next;
            user_reset <= hold_next;
            tile_reset_n <= {8{~hold_next}};
            bram_user_enable <= ~hold_next;
            soc_out_advance <= gate_next & ~hold_next;
        end
    end

    // ACKNOWLEDGES
    // The tiles register their reset input on the gated clock, so the copy
    // follows only at edges that pass the root gate. While the gate is shut
    // the tiles take no edge, and the next one that passes reaches their
    // input register first, so the acknowledge does not wait for it.
    assign hold_reached = user_reset & (tile_hold | ~gate_enable);
    assign release_reached = ~user_reset & (~tile_hold | ~gate_enable);

    always_ff @(posedge clk) begin
        if (fabric_reset) begin
            tile_hold <= 1'b1;
            hold_ack <= 1'b1;
            stop_ack <= 1'b0;
        end else begin
            if (gate_enable) begin
                tile_hold <= user_reset;
            end

            if (hold_reached) begin
                hold_ack <= 1'b1;
            end else if (release_reached) begin
                hold_ack <= 1'b0;
            end

            stop_ack <= ~gate_enable;
        end
    end

endmodule
