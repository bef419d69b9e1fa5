// Unit bench of the ring controller: the configuration-settling rule.
//
// The plan (Configuration bitstream) states that the controller shifts the
// ring only with the fabric held in reset or its root clock gated, and that
// the fabric is freed (its clock running and its hold released) at least 4
// cfg_clk cycles after the last shift; the clock may restart under an
// acknowledged hold at any time, as during a load. The top's timing exception
// on configuration-to-fabric paths rests on that rule. This bench drives the controller at its ports
// with a random host, random cfg_reset pulses and a fabric model whose
// acknowledges follow the requests after random delays, and asserts the rule
// with its own count of cycles since the last shift edge. It also counts the
// times the fabric was freed soon after a shift, and fails unless each kind
// occurred often enough, so that a run which never came near the rule cannot
// pass. Violations are reported as they occur; the summary prints PASS or
// FAIL lines and SETTLE DONE.
module ring_settle_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam int RING_BYTES = 24;
    localparam int SETTLE_RULE = 4;      // cfg_clk cycles from the last shift edge
    localparam int NEAR = 12;            // a release this close to a shift is counted
    localparam int MIN_NEAR = 20;        // each kind of close release must occur this often

    localparam logic [7:0] COMMAND_STATUS = 8'h00;
    localparam logic [7:0] COMMAND_LOAD = 8'h01;
    localparam logic [7:0] COMMAND_RUN = 8'h02;
    localparam logic [7:0] COMMAND_STOP = 8'h03;
    localparam logic [7:0] COMMAND_CAPTURE = 8'h04;
    localparam logic [7:0] COMMAND_READBACK = 8'h05;
    localparam logic [7:0] COMMAND_HOLD = 8'h06;

    logic       cfg_clk = 1'b0;
    logic       cfg_reset = 1'b1;
    logic [7:0] ring_in = '0;
    logic       ring_in_valid = 1'b0;
    logic [7:0] ring_out;
    logic       ring_out_valid;
    logic [7:0] ring_head;
    logic [7:0] ring_tail = '0;
    logic       cfg_shift;
    logic       cfg_capture;
    logic       hold_request;
    logic       stop_request;
    logic       hold_ack = 1'b0;
    logic       stop_ack = 1'b0;
    logic       bist_busy = 1'b0;
    logic       bist_done = 1'b0;
    logic       bist_pass = 1'b0;

    ring_controller #(
        .RING_BYTES (RING_BYTES)
    ) dut (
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
        .bist_pass      (bist_pass)
    );

    always #2.5 cfg_clk = ~cfg_clk;

    int unsigned seed = 1;
    longint cycles = 200000;
    int errors = 0;

    // RING MODEL
    // The tail returns the byte shifted in RING_BYTES shifts earlier.
    logic [7:0] ring [RING_BYTES];
    always_ff @(posedge cfg_clk) begin
        if (cfg_shift) begin
            for (int i = RING_BYTES - 1; i > 0; i--) begin
                ring[i] <= ring[i - 1];
            end
            ring[0] <= ring_head;
        end
    end
    assign ring_tail = ring[RING_BYTES - 1];

    // FABRIC MODEL
    // Each acknowledge follows its request after a random delay, and the
    // hold stays acknowledged through a BIST window, as the fabric control
    // keeps the fabric held while a test runs. Inputs change at the falling
    // edge, away from the controller's sampling edge.
    int bist_left = 0;
    always @(negedge cfg_clk) begin
        if (bist_left > 0) begin
            bist_left--;
            if (bist_left == 0) begin
                bist_busy <= 1'b0;
                bist_done <= 1'b1;
                bist_pass <= $urandom_range(1, 0);
            end
        end else if (hold_ack && $urandom_range(399, 0) == 0) begin
            bist_busy <= 1'b1;
            bist_done <= 1'b0;
            bist_left = $urandom_range(300, 40);
        end
        if (hold_ack != hold_request && bist_left == 0 && $urandom_range(2, 0) == 0) begin
            hold_ack <= hold_request;
        end
        if (stop_ack != stop_request && $urandom_range(2, 0) == 0) begin
            stop_ack <= stop_request;
        end
    end

    // RESET PULSES
    // cfg_reset is the controller's synchronized reset; it comes at any time,
    // also in the middle of a load or a readback.
    int reset_left = 0;
    always @(negedge cfg_clk) begin
        if (reset_left > 0) begin
            reset_left--;
            cfg_reset <= (reset_left != 0);
        end else if ($urandom_range(999, 0) == 0) begin
            reset_left = $urandom_range(4, 1);
            cfg_reset <= 1'b1;
        end
    end

    // RULE
    // At each falling edge the bench sees the values that the last rising
    // edge set. A cfg_shift seen in cycle k shifts the ring at the edge that
    // starts cycle k + 1; a request seen low in cycle m after being high in
    // cycle m - 1 fell at the edge that starts cycle m. The fabric is
    // protected while its hold is requested and acknowledged, or its clock
    // stop is; the fall that leaves it unprotected is the restart or release
    // that the rule bounds.
    longint cycle = 0;
    longint last_shift_edge = -1000;
    logic   hold_seen_q = 1'b1;
    logic   hold_acked = 1'b0;        // hold requested and acknowledged since
    logic   stop_acked = 1'b0;
    logic   was_protected = 1'b0;
    int     near_restart = 0;
    int     near_release = 0;
    int     closest = 1000;
    int     shifts = 0;

    function automatic logic protected_now();
        return (hold_request && hold_acked) || (stop_request && stop_acked);
    endfunction

    always @(negedge cfg_clk) begin
        cycle++;
        if (was_protected && !protected_now()) begin
            if (cycle - last_shift_edge < SETTLE_RULE) begin
                $error("fabric free %0d cycles after the last shift (cycle %0d, hold %b, stop %b)",
                       cycle - last_shift_edge, cycle, hold_request, stop_request);
                errors++;
            end
            if (cycle - last_shift_edge < NEAR) begin
                if (hold_seen_q && !hold_request) near_release++;
                else near_restart++;
                closest = (cycle - last_shift_edge < closest) ? int'(cycle - last_shift_edge) : closest;
            end
        end

        // a shift needs the fabric held or stopped, as acknowledged
        if (cfg_shift) begin
            shifts++;
            if (!(hold_request && hold_acked) && !(stop_request && stop_acked)) begin
                $error("shift with the fabric neither held nor stopped (cycle %0d)", cycle);
                errors++;
            end
            last_shift_edge = cycle + 1;
        end

        hold_acked = hold_request && (hold_acked || hold_ack);
        stop_acked = stop_request && (stop_acked || stop_ack);
        was_protected = protected_now();
        hold_seen_q = hold_request;
    end

    // HOST
    task automatic send(input logic [7:0] value);
        ring_in <= value;
        ring_in_valid <= 1'b1;
        @(negedge cfg_clk);
        ring_in_valid <= 1'b0;
        ring_in <= $urandom();
        repeat ($urandom_range(2, 0)) @(negedge cfg_clk);
    endtask

    // Waits for the answer in one of three ways: until the output has
    // been quiet for a while, until the first cycle after a burst of output
    // bytes (the earliest a host can react), or for a blind random time, so
    // that a command can also arrive while the last one is still at work.
    // A reset can swallow an answer, so each wait gives up in the end.
    task automatic wait_answer();
        int way = $urandom_range(2, 0);
        int quiet = 0;
        int waited = 0;
        bit seen = 0;
        if (way == 2) begin
            repeat ($urandom_range(40, 0)) @(negedge cfg_clk);
            return;
        end
        while (waited < 400 && !(seen && quiet >= (way == 0 ? 4 : 1))) begin
            @(negedge cfg_clk);
            waited++;
            if (ring_out_valid) begin
                seen = 1;
                quiet = 0;
            end else begin
                quiet++;
            end
        end
        if (way == 0) begin
            repeat ($urandom_range(30, 0)) @(negedge cfg_clk);
        end
    endtask

    task automatic command(input logic [7:0] code);
        send(code);
        if (code == COMMAND_LOAD) begin
            wait_answer();
            for (int i = 0; i < RING_BYTES; i++) begin
                send($urandom());
            end
        end
        wait_answer();
    endtask

    function automatic logic [7:0] pick_command();
        int r = $urandom_range(99, 0);
        if (r < 18) return COMMAND_STOP;
        if (r < 36) return COMMAND_READBACK;
        if (r < 52) return COMMAND_RUN;
        if (r < 66) return COMMAND_HOLD;
        if (r < 78) return COMMAND_LOAD;
        if (r < 84) return COMMAND_CAPTURE;
        if (r < 90) return COMMAND_STATUS;
        return 8'($urandom_range(255, 7));
    endfunction

    // Half the time a sequence that ends a shift and then frees the fabric:
    // a readback under a stop, under a hold, or under both, or a load, each
    // followed by RUN (or HOLD and RUN).
    task automatic scenario();
        case ($urandom_range(4, 0))
            0: begin command(COMMAND_LOAD); command(COMMAND_RUN); command(COMMAND_STOP); command(COMMAND_READBACK); command(COMMAND_RUN); end
            1: begin command(COMMAND_HOLD); command(COMMAND_READBACK); command(COMMAND_RUN); end
            2: begin command(COMMAND_HOLD); command(COMMAND_STOP); command(COMMAND_READBACK); command(COMMAND_RUN); end
            3: begin command(COMMAND_STOP); command(COMMAND_READBACK); command(COMMAND_HOLD); command(COMMAND_RUN); end
            default: begin command(COMMAND_LOAD); command(COMMAND_RUN); end
        endcase
    endtask

    initial begin
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("cycles=%d", cycles));
        void'($urandom(seed));
        for (int i = 0; i < RING_BYTES; i++) ring[i] = $urandom();
        repeat (8) @(negedge cfg_clk);
        cfg_reset <= 1'b0;
        while (cycle < cycles) begin
            if ($urandom_range(1, 0) == 0) begin
                scenario();
            end else begin
                command(pick_command());
            end
        end
        $display("cycles %0d, shifts %0d; the fabric freed within %0d cycles of a shift: %0d by a restart, %0d by a release",
                 cycle, shifts, NEAR, near_restart, near_release);
        if (errors == 0) begin
            $display("PASS rule: no shift with the fabric free, and the fabric freed at least %0d cycles after the last shift (closest %0d)",
                     SETTLE_RULE, closest);
        end else begin
            $display("FAIL rule: %0d violations", errors);
        end
        if (near_restart >= MIN_NEAR && near_release >= MIN_NEAR) begin
            $display("PASS exercise: %0d restarts and %0d releases within %0d cycles of a shift (each needs %0d)",
                     near_restart, near_release, NEAR, MIN_NEAR);
        end else begin
            $display("FAIL exercise: %0d restarts and %0d releases within %0d cycles of a shift, too few to judge the rule (each needs %0d)",
                     near_restart, near_release, NEAR, MIN_NEAR);
        end
        $display("SETTLE DONE");
        $finish;
    end

endmodule
