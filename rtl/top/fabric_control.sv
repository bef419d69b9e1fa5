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
    logic hold_stage;
    logic tile_hold;   // copy of the tiles' own reset input register
    logic tile_hold_next;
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

    assign tile_hold_next = gate_enable ? hold_stage : tile_hold;

    // HOLD AND GATE REGISTERS
    // The tiles register tile_reset_n once more. The spine's user registers
    // enter the hold a stage ahead of the tiles, so soc_out never moves at an
    // edge without soc_out_advance, and leave it with the tiles' copy, so
    // every user register starts at the same edge. The block RAM enable
    // also drops a stage early, so no write can slip in behind the hold, and
    // rises with soc_out_advance, so no access meets the reset registers.
    always_ff @(posedge clk) begin
        if (fabric_reset) begin
            gate_enable <= 1'b1;
            hold_stage <= 1'b1;
            tile_reset_n <= '0;
            bram_user_enable <= 1'b0;
            soc_out_advance <= 1'b0;
        end else begin
            gate_enable <= gate_next;
            hold_stage <= hold_next;
            tile_reset_n <= {8{~hold_next}};
            bram_user_enable <= ~hold_next & ~tile_hold_next;
            soc_out_advance <= gate_next & ~hold_next & ~tile_hold_next;
        end
    end

    assign user_reset = hold_stage | tile_hold;

    // ACKNOWLEDGES
    // The tiles register their reset input on the gated clock, so the copy
    // follows only at edges that pass the root gate. While the gate is shut
    // the tiles take no edge, and the next one that passes reaches their
    // input register first, so the acknowledge does not wait for it.
    assign hold_reached = hold_stage & (tile_hold | ~gate_enable);
    assign release_reached = ~hold_stage & (~tile_hold | ~gate_enable);

    always_ff @(posedge clk) begin
        if (fabric_reset) begin
            tile_hold <= 1'b1;
            hold_ack <= 1'b1;
            stop_ack <= 1'b0;
        end else begin
            tile_hold <= tile_hold_next;

            if (hold_reached) begin
                hold_ack <= 1'b1;
            end else if (release_reached) begin
                hold_ack <= 1'b0;
            end

            stop_ack <= ~gate_enable;
        end
    end

endmodule
