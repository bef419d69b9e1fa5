// Memory BIST: March C- and a byte-mask pass on all block RAMs in parallel.
module bist_sequencer (
    input  logic             clk,
    input  logic             fabric_reset,
    input  logic             start_request,
    output logic             start_ack,
    input  logic             hold_in_force,
    input  logic [7:0]       mismatch,
    output logic             bist_active,
    output logic             bist_write_enable,
    output logic             bist_read_enable,
    output logic [6:0]       bist_write_address,
    output logic [6:0]       bist_read_address,
    output logic             bist_write_value,
    output logic [7:0]       bist_write_mask,
    output logic             compare_valid,
    output logic [7:0]       compare_expect,
    output logic             busy,
    output logic             done,
    output logic             refused,
    output logic [7:0]       pass,
    output logic [7:0]       fail,
    output logic             all_pass
);

    localparam logic [3:0] LAST_ELEMENT = 4'd11;
    localparam logic [7:0] WARMUP_CYCLES = 8'd3;
    localparam logic [7:0] DRAIN_CYCLES = 8'd3;

    typedef enum logic [1:0] {
        IDLE,
        WARMUP,
        MARCH,
        DRAIN
    } bist_phase_t;

    bist_phase_t phase;

    logic            start_seen;
    logic            request_taken;
    logic            request_new;

    logic [3:0]      element;
    logic [7:0]      step;   // position in the address order

    logic            element_reads;
    logic            element_writes;
    logic            element_descending;
    logic [7:0]      element_expect;   // bytes read as all ones
    logic            element_write_value;
    logic [7:0]      element_write_mask;
    logic            element_write_checker;   // odd words written inverted
    logic            element_read_checker;    // odd words read inverted

    logic [6:0]      step_address;
    logic [6:0]      write_address_next;
    logic            read_issue;
    logic            write_issue;
    logic            last_step;

    logic [7:0]      read_expect;
    logic [7:0]      error;

    // START SYNCHRONIZER
    synchronizer u_start_sync (
        .clk      (clk),
        .async_in (start_request),
        .sync_out (start_seen)
    );

    // ELEMENT TABLE
    always_comb begin
        element_reads = 1'b1;
        element_writes = 1'b1;
        element_descending = 1'b0;
        element_expect = 8'h00;
        element_write_value = 1'b0;
        element_write_mask = 8'hff;
        element_write_checker = 1'b0;
        element_read_checker = 1'b0;

        case (element)
            4'd0: begin
                element_reads = 1'b0;
                element_write_checker = 1'b1;
            end
            4'd1: begin
                element_write_value = 1'b1;
                element_write_checker = 1'b1;
                element_read_checker = 1'b1;
            end
            4'd2: begin
                element_expect = 8'hff;
                element_write_checker = 1'b1;
                element_read_checker = 1'b1;
            end
            4'd3: begin
                element_descending = 1'b1;
                element_write_value = 1'b1;
                element_write_checker = 1'b1;
                element_read_checker = 1'b1;
            end
            4'd4: begin
                element_descending = 1'b1;
                element_expect = 8'hff;
                element_write_checker = 1'b1;
                element_read_checker = 1'b1;
            end
            4'd5: begin
                element_read_checker = 1'b1;
            end
            4'd6: begin
                element_reads = 1'b0;
                element_write_value = 1'b1;
                element_write_mask = 8'h55;
            end
            4'd7: begin
                element_expect = 8'h55;
                element_write_mask = 8'haa;
            end
            4'd8: begin
                element_expect = 8'h55;
                element_write_value = 1'b1;
                element_write_mask = 8'haa;
            end
            4'd9: begin
                element_expect = 8'hff;
                element_write_mask = 8'h55;
            end
            4'd10: begin
                element_expect = 8'haa;
                element_write_mask = 8'haa;
            end
            4'd11: begin
                element_writes = 1'b0;
            end
            default: begin
                element_reads = 1'b0;
                element_writes = 1'b0;
            end
        endcase
    end

    // STEP DECODE
    // A read-write element reads address a while it writes the address read
    // one step before, so the two ports never meet on one address.
    assign step_address = element_descending ? ~step[6:0] : step[6:0];
    assign write_address_next = element_reads ? bist_read_address : step_address;
    assign read_issue = element_reads & ~step[7];
    assign write_issue = element_writes & (element_reads ? (step != 8'd0) : ~step[7]);
    assign last_step = (element_reads & element_writes) ? (step == 8'd128) : (step == 8'd127);

    // START HANDSHAKE
    // The handshake runs on through fabric_rst_n, so a request taken before
    // the reset is not taken again after it, while a TAP whose tck is stopped
    // still holds it high. A request that arrives during the reset waits.
    assign request_new = start_seen & ~request_taken;

    always_ff @(posedge clk) begin
        start_ack <= request_taken;
        if (!start_seen) begin
            request_taken <= 1'b0;
        end else if (!fabric_reset) begin
            request_taken <= 1'b1;
        end
    end

    // SEQUENCE CONTROL
    always_ff @(posedge clk) begin
        if (fabric_reset) begin
            phase <= IDLE;
            busy <= 1'b0;
            done <= 1'b0;
            refused <= 1'b0;
            pass <= '0;
            fail <= '0;
            all_pass <= 1'b0;
            element <= '0;
            step <= '0;
        end else begin
            if (request_new) begin
                if (hold_in_force && !busy) begin
                    phase <= WARMUP;
                    busy <= 1'b1;
                    done <= 1'b0;
                    refused <= 1'b0;
                    pass <= '0;
                    fail <= '0;
                    all_pass <= 1'b0;
                    step <= '0;
                end else begin
                    refused <= 1'b1;
                end
            end

            // The root clock gate opens two cycles after busy rises, and a
            // fabric_rst_n takes two more to pass its synchronizer, so the
            // first memory edge is kept behind a short warm-up.
            case (phase)
                WARMUP: begin
                    step <= step + 8'd1;
                    if (step == WARMUP_CYCLES) begin
                        phase <= MARCH;
                        element <= '0;
                        step <= '0;
                    end
                end
                MARCH: begin
                    step <= step + 8'd1;
                    if (last_step) begin
                        element <= element + 4'd1;
                        step <= '0;
                        if (element == LAST_ELEMENT) begin
                            phase <= DRAIN;
                        end
                    end
                end
                // Pass and fail settle a cycle ahead of done, so a done taken
                // through a synchronizer never meets the old results.
                DRAIN: begin
                    step <= step + 8'd1;
                    if (step == DRAIN_CYCLES) begin
                        pass <= ~error;
                        fail <= error;
                        all_pass <= ~|error;
                    end
                    if (step == DRAIN_CYCLES + 8'd1) begin
                        phase <= IDLE;
                        busy <= 1'b0;
                        done <= 1'b1;
                    end
                end
                default: begin
                end
            endcase
        end
    end

    // MEMORY PORTS
    // In March C- odd words hold the complement of the element's data, so a
    // read port that answers from the neighbouring word reads the complement.
    always_ff @(posedge clk) begin
        if (fabric_reset) begin
            bist_read_enable <= 1'b0;
            bist_write_enable <= 1'b0;
            bist_read_address <= '0;
            bist_write_address <= '0;
            bist_write_mask <= '0;
            bist_write_value <= 1'b0;
            read_expect <= '0;
        end else begin
            bist_read_enable <= (phase == MARCH) & read_issue;
            bist_write_enable <= (phase == MARCH) & write_issue;
            bist_read_address <= step_address;
            bist_write_address <= write_address_next;
            bist_write_mask <= element_write_mask;
            bist_write_value <= element_write_value ^ (element_write_checker & write_address_next[0]);
            read_expect <= element_expect ^ {8{element_read_checker & step_address[0]}};
        end
    end

    assign bist_active = busy;

    // READ COMPARE
    // Each block RAM wrapper compares its own read data in the cycle after
    // the memory returns it, so only one mismatch bit per macro crosses the
    // spine. The bits are folded into the error bits one cycle later.
    always_ff @(posedge clk) begin
        if (fabric_reset) begin
            compare_valid <= 1'b0;
            compare_expect <= '0;
            error <= '0;
        end else begin
            compare_valid <= bist_read_enable;
            compare_expect <= read_expect;

            if (phase == WARMUP) begin
                error <= '0;
            end else begin
                for (int macro = 0; macro < 8; macro++) begin
                    error[macro] <= error[macro] | mismatch[macro];
                end
            end
        end
    end

endmodule
