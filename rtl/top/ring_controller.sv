// Configuration ring controller: host commands, bitstream load and readback.
module ring_controller #(
    parameter int RING_BYTES = 6018
) (
    input  logic       cfg_clk,
    input  logic       cfg_reset,
    input  logic [7:0] ring_in,
    input  logic       ring_in_valid,
    output logic [7:0] ring_out,
    output logic       ring_out_valid,
    output logic [7:0] ring_head,
    input  logic [7:0] ring_tail,
    output logic       cfg_shift,
    output logic       cfg_capture,
    output logic       hold_request,
    output logic       stop_request,
    input  logic       hold_ack,
    input  logic       stop_ack,
    input  logic       bist_busy,
    input  logic       bist_done,
    input  logic       bist_pass
);

    localparam int COUNT_WIDTH = $clog2(RING_BYTES + 1);
    localparam logic [COUNT_WIDTH-1:0] LAST_BYTE = COUNT_WIDTH'(RING_BYTES - 1);
    localparam int SETTLE_CYCLES = 4;

    localparam logic [7:0] COMMAND_STATUS = 8'h00;
    localparam logic [7:0] COMMAND_LOAD = 8'h01;
    localparam logic [7:0] COMMAND_RUN = 8'h02;
    localparam logic [7:0] COMMAND_STOP = 8'h03;
    localparam logic [7:0] COMMAND_CAPTURE = 8'h04;
    localparam logic [7:0] COMMAND_READBACK = 8'h05;
    localparam logic [7:0] COMMAND_HOLD = 8'h06;

    typedef enum logic [2:0] {
        IDLE,
        WAIT_HELD,
        LOAD_DATA,
        LOAD_END,
        WAIT_RELEASED,
        WAIT_STOPPED,
        CAPTURE,
        READBACK
    } controller_state_t;

    controller_state_t state;
    controller_state_t state_next;

    logic [7:0]               input_sample;
    logic                     input_sample_valid;
    logic [7:0]               input_byte;
    logic                     input_valid;

    logic                     held;
    logic                     stopped;
    logic                     busy_seen;
    logic                     done_seen;
    logic                     pass_seen;

    logic                     loaded;
    logic                     restart_pending;   // clock stop to be released once held
    logic                     load_command;
    logic [7:0]               load_byte;
    logic [COUNT_WIDTH-1:0]   byte_count;
    logic [SETTLE_CYCLES-1:0] quiet_cycles;      // one bit per quiet cycle since the last shift
    logic                     settled;

    logic                     answer;
    logic                     refuse;
    logic                     flush;
    logic                     loaded_next;
    logic                     restart_pending_next;
    logic                     load_command_next;
    logic [7:0]               load_byte_next;
    logic [COUNT_WIDTH-1:0]   byte_count_next;
    logic                     hold_next;
    logic                     stop_next;
    logic                     shift_next;
    logic                     capture_next;
    logic [7:0]               out_next;
    logic                     out_valid_next;

    // FABRIC STATUS SYNCHRONIZERS
    synchronizer u_hold_sync (
        .clk      (cfg_clk),
        .async_in (hold_ack),
        .sync_out (held)
    );

    synchronizer u_stop_sync (
        .clk      (cfg_clk),
        .async_in (stop_ack),
        .sync_out (stopped)
    );

    synchronizer u_busy_sync (
        .clk      (cfg_clk),
        .async_in (bist_busy),
        .sync_out (busy_seen)
    );

    synchronizer u_done_sync (
        .clk      (cfg_clk),
        .async_in (bist_done),
        .sync_out (done_seen)
    );

    synchronizer u_pass_sync (
        .clk      (cfg_clk),
        .async_in (bist_pass),
        .sync_out (pass_seen)
    );

    // INPUT REGISTERS
    // Two stages without reset match the two-edge release of the reset
    // synchronizer, so a byte sampled at the first edge after cfg_rst_n rises
    // reaches the state machine in its first cycle out of reset. A status byte
    // clears both stages, since bytes sent before the answer are dropped.
    assign flush = answer & ~cfg_reset;

    always_ff @(posedge cfg_clk) begin
        input_sample <= ring_in;
        input_sample_valid <= ring_in_valid & ~flush;
        input_byte <= input_sample;
        input_valid <= input_sample_valid & ~flush;
    end

    // SETTLING COUNT
    // Ones shift in from the last shift on, so the count also settles from an
    // unknown power-up state while cfg_reset is held, without a reset of its own.
    always_ff @(posedge cfg_clk) begin
        if (cfg_shift) begin
            quiet_cycles <= '0;
        end else begin
            quiet_cycles <= {quiet_cycles[SETTLE_CYCLES-2:0], 1'b1};
        end
    end

    assign settled = quiet_cycles[SETTLE_CYCLES-1];

    // COMMAND STATE MACHINE
    always_comb begin
        state_next = state;
        hold_next = hold_request;
        stop_next = stop_request;
        shift_next = 1'b0;
        capture_next = 1'b0;
        loaded_next = loaded;
        restart_pending_next = restart_pending & stop_request;
        load_command_next = load_command;
        load_byte_next = load_byte;
        byte_count_next = byte_count;
        out_next = ring_out;
        out_valid_next = 1'b0;
        answer = 1'b0;
        refuse = 1'b0;

        // A stopped clock restarts only once the hold is acknowledged, so
        // that no unheld edge can reach a block RAM, and once the ring has
        // been quiet for SETTLE_CYCLES, so configuration stays quasi-static.
        if (restart_pending && held && settled) begin
            stop_next = 1'b0;
        end

        case (state)
            IDLE: begin
                if (input_valid) begin
                    case (input_byte)
                        COMMAND_STATUS: begin
                            answer = 1'b1;
                        end
                        COMMAND_LOAD, COMMAND_HOLD: begin
                            hold_next = 1'b1;
                            restart_pending_next = 1'b1;
                            load_command_next = (input_byte == COMMAND_LOAD);
                            state_next = WAIT_HELD;
                        end
                        COMMAND_RUN: begin
                            if (loaded) begin
                                state_next = WAIT_RELEASED;
                            end else begin
                                answer = 1'b1;
                                refuse = 1'b1;
                            end
                        end
                        COMMAND_STOP: begin
                            stop_next = 1'b1;
                            restart_pending_next = 1'b0;
                            state_next = WAIT_STOPPED;
                        end
                        COMMAND_CAPTURE: begin
                            if (stop_request && stopped) begin
                                capture_next = 1'b1;
                                state_next = CAPTURE;
                            end else begin
                                answer = 1'b1;
                                refuse = 1'b1;
                            end
                        end
                        COMMAND_READBACK: begin
                            if ((hold_request && held) || (stop_request && stopped)) begin
                                shift_next = 1'b1;
                                byte_count_next = '0;
                                state_next = READBACK;
                            end else begin
                                answer = 1'b1;
                                refuse = 1'b1;
                            end
                        end
                        default: begin
                            answer = 1'b1;
                            refuse = 1'b1;
                        end
                    endcase
                end
            end

            WAIT_HELD: begin
                if (!stop_request && held && !stopped) begin
                    answer = 1'b1;
                    byte_count_next = '0;
                    state_next = load_command ? LOAD_DATA : IDLE;
                end
            end

            LOAD_DATA: begin
                if (input_valid) begin
                    load_byte_next = input_byte;
                    shift_next = 1'b1;
                    byte_count_next = byte_count + 1'b1;
                    if (byte_count == LAST_BYTE) begin
                        state_next = LOAD_END;
                    end
                end
            end

            LOAD_END: begin
                loaded_next = 1'b1;
                answer = 1'b1;
                state_next = IDLE;
            end

            WAIT_RELEASED: begin
                if (settled) begin
                    hold_next = 1'b0;
                    stop_next = 1'b0;
                end

                if (!hold_request && !stop_request && !held && !stopped) begin
                    answer = 1'b1;
                    state_next = IDLE;
                end
            end

            WAIT_STOPPED: begin
                if (stopped) begin
                    answer = 1'b1;
                    state_next = IDLE;
                end
            end

            CAPTURE: begin
                answer = 1'b1;
                state_next = IDLE;
            end

            READBACK: begin
                if (cfg_shift) begin
                    out_next = ring_tail;
                    out_valid_next = 1'b1;
                    byte_count_next = byte_count + 1'b1;
                    shift_next = (byte_count != LAST_BYTE);
                end else begin
                    answer = 1'b1;
                    state_next = IDLE;
                end
            end
        endcase

        // status byte
        if (answer) begin
            out_next = {1'b0, refuse, pass_seen, done_seen, busy_seen, stopped, held, loaded_next};
            out_valid_next = 1'b1;
        end
    end

    // A reset releases a clock stop under the same rule, and leaves the
    // release pending if the hold is seen only after the reset ends.
    always_ff @(posedge cfg_clk) begin
        if (cfg_reset) begin
            state <= IDLE;
            hold_request <= 1'b1;
            stop_request <= stop_request & ~(held & settled);
            cfg_shift <= 1'b0;
            cfg_capture <= 1'b0;
            loaded <= 1'b0;
            restart_pending <= 1'b1;
            load_command <= 1'b0;
            load_byte <= '0;
            byte_count <= '0;
            ring_out <= '0;
            ring_out_valid <= 1'b0;
        end else begin
            state <= state_next;
            hold_request <= hold_next;
            stop_request <= stop_next;
            cfg_shift <= shift_next;
            cfg_capture <= capture_next;
            loaded <= loaded_next;
            restart_pending <= restart_pending_next;
            load_command <= load_command_next;
            load_byte <= load_byte_next;
            byte_count <= byte_count_next;
            ring_out <= out_next;
            ring_out_valid <= out_valid_next;
        end
    end

    // RING HEAD
    // A readback feeds each byte leaving the tail straight back into the
    // head, so the ring can rotate one position every cycle.
    assign ring_head = (state == READBACK) ? ring_tail : load_byte;

endmodule
