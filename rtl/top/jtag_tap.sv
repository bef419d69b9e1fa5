// IEEE 1149.1 test access port with IDCODE, BYPASS, BIST and SCAN_SEL registers.
module jtag_tap (
    input  logic       tck,
    input  logic       trst_n,
    input  logic       tms,
    input  logic       tdi,
    output logic       tdo,
    output logic       test_mode,
    output logic       bist_start_request,
    input  logic       bist_start_ack,
    input  logic       bist_done,
    input  logic       bist_refused,
    input  logic [7:0] bist_pass,
    input  logic [7:0] bist_fail
);

    localparam logic [3:0] INSTRUCTION_IDCODE = 4'b0001;
    localparam logic [3:0] INSTRUCTION_BIST = 4'b1000;
    localparam logic [3:0] INSTRUCTION_SCAN_SEL = 4'b1001;
    localparam logic [3:0] INSTRUCTION_CAPTURE = 4'b0001;
    // Version 2 (bits 31:28) is release 1.1, with the block RAM control
    // registers; release 1.0 answered version 1, 32'h1CE51001.
    localparam logic [31:0] IDCODE_VALUE = 32'h2CE51001;

    typedef enum logic [3:0] {
        TEST_LOGIC_RESET,
        RUN_TEST_IDLE,
        SELECT_DR_SCAN,
        CAPTURE_DR,
        SHIFT_DR,
        EXIT1_DR,
        PAUSE_DR,
        EXIT2_DR,
        UPDATE_DR,
        SELECT_IR_SCAN,
        CAPTURE_IR,
        SHIFT_IR,
        EXIT1_IR,
        PAUSE_IR,
        EXIT2_IR,
        UPDATE_IR
    } tap_state_t;

    tap_state_t  state;
    tap_state_t  state_next;

    logic [3:0]  instruction;
    logic [3:0]  instruction_shift;
    logic [3:0]  instruction_shift_next;
    logic        select_idcode;
    logic        select_bist;
    logic        select_scan;

    logic        bypass_bit;
    logic        bypass_next;
    logic [31:0] identification;
    logic [31:0] identification_next;
    logic [24:0] bist_register;
    logic [24:0] bist_register_next;
    logic        scan_select_bit;
    logic        scan_select_next;
    logic        data_out_next;
    logic        tdo_next;

    logic        ack_seen;
    logic        done_seen;
    logic        refused_seen;
    logic        start_update;
    logic        start_pending;   // from Update-DR with a start until the answer
    logic        answered;
    logic        result_ready;   // done seen and the results taken with it
    logic        refused_ready;
    logic        done_view;
    logic [7:0]  pass_held;
    logic [7:0]  fail_held;

    // FABRIC SYNCHRONIZERS
    synchronizer u_ack_sync (
        .clk      (tck),
        .async_in (bist_start_ack),
        .sync_out (ack_seen)
    );

    synchronizer u_done_sync (
        .clk      (tck),
        .async_in (bist_done),
        .sync_out (done_seen)
    );

    synchronizer u_refused_sync (
        .clk      (tck),
        .async_in (bist_refused),
        .sync_out (refused_seen)
    );

    // STATE MACHINE
    always_comb begin
        case (state)
            TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
            RUN_TEST_IDLE: state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
            SELECT_DR_SCAN: state_next = tms ? SELECT_IR_SCAN : CAPTURE_DR;
            CAPTURE_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
            SHIFT_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
            EXIT1_DR: state_next = tms ? UPDATE_DR : PAUSE_DR;
            PAUSE_DR: state_next = tms ? EXIT2_DR : PAUSE_DR;
            EXIT2_DR: state_next = tms ? UPDATE_DR : SHIFT_DR;
            UPDATE_DR: state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
            SELECT_IR_SCAN: state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
            SHIFT_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
            EXIT1_IR: state_next = tms ? UPDATE_IR : PAUSE_IR;
            PAUSE_IR: state_next = tms ? EXIT2_IR : PAUSE_IR;
            EXIT2_IR: state_next = tms ? UPDATE_IR : SHIFT_IR;
            UPDATE_IR: state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
        endcase
    end

    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            state <= TEST_LOGIC_RESET;
        end else begin
            state <= state_next;
        end
    end

    // INSTRUCTION REGISTER
    assign select_idcode = (instruction == INSTRUCTION_IDCODE);
    assign select_bist = (instruction == INSTRUCTION_BIST);
    assign select_scan = (instruction == INSTRUCTION_SCAN_SEL);

    always_comb begin
        instruction_shift_next = instruction_shift;
        if (state == CAPTURE_IR) begin
            instruction_shift_next = INSTRUCTION_CAPTURE;
        end else if (state == SHIFT_IR) begin
            instruction_shift_next = {tdi, instruction_shift[3:1]};
        end
    end

    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            instruction_shift <= INSTRUCTION_CAPTURE;
            instruction <= INSTRUCTION_IDCODE;
        end else begin
            instruction_shift <= instruction_shift_next;

            if (state == TEST_LOGIC_RESET) begin
                instruction <= INSTRUCTION_IDCODE;
            end else if (state == UPDATE_IR) begin
                instruction <= instruction_shift;
            end
        end
    end

    // BIST RESULT VIEW
    // Pass and fail are taken from the fabric only while the synchronized
    // done is high and no start is in flight, so they are stable when sampled.
    // Done is shown one cycle later, once the results taken with it are held,
    // and refused with it, so an answer is never seen in part.
    assign done_view = result_ready & ~start_pending;

    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            result_ready <= 1'b0;
            refused_ready <= 1'b0;
            pass_held <= '0;
            fail_held <= '0;
        end else begin
            result_ready <= done_seen & ~bist_start_request;
            refused_ready <= refused_seen & ~bist_start_request;
            if (done_seen && !bist_start_request) begin
                pass_held <= bist_pass;
                fail_held <= bist_fail;
            end
        end
    end

    // DATA REGISTERS
    always_comb begin
        bypass_next = bypass_bit;
        identification_next = identification;
        bist_register_next = bist_register;
        scan_select_next = scan_select_bit;

        if (state == CAPTURE_DR) begin
            if (select_idcode) begin
                identification_next = IDCODE_VALUE;
            end else if (select_bist) begin
                bist_register_next = {refused_ready & ~start_pending, done_view ? fail_held : 8'h00, done_view ? pass_held : 8'h00, {8{done_view}}};
            end else if (select_scan) begin
                scan_select_next = test_mode;
            end else begin
                bypass_next = 1'b0;
            end
        end else if (state == SHIFT_DR) begin
            if (select_idcode) begin
                identification_next = {tdi, identification[31:1]};
            end else if (select_bist) begin
                bist_register_next = {tdi, bist_register[24:1]};
            end else if (select_scan) begin
                scan_select_next = tdi;
            end else begin
                bypass_next = tdi;
            end
        end

        if (select_idcode) begin
            data_out_next = identification_next[0];
        end else if (select_bist) begin
            data_out_next = bist_register_next[0];
        end else if (select_scan) begin
            data_out_next = scan_select_next;
        end else begin
            data_out_next = bypass_next;
        end
    end

    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            bypass_bit <= 1'b0;
            identification <= IDCODE_VALUE;
            bist_register <= '0;
            scan_select_bit <= 1'b0;
        end else begin
            bypass_bit <= bypass_next;
            identification <= identification_next;
            bist_register <= bist_register_next;
            scan_select_bit <= scan_select_next;
        end
    end

    // TEST DATA OUT
    // tdo is launched on the rising edge with the bit that the Shift state
    // entered at that edge presents, so the host samples it one period later.
    always_comb begin
        case (state_next)
            SHIFT_IR: tdo_next = instruction_shift_next[0];
            SHIFT_DR: tdo_next = data_out_next;
            default: tdo_next = 1'b0;
        endcase
    end

    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            tdo <= 1'b0;
        end else begin
            tdo <= tdo_next;
        end
    end

    // SCAN SELECT
    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            test_mode <= 1'b0;
        end else if (state == TEST_LOGIC_RESET) begin
            test_mode <= 1'b0;
        end else if (state == UPDATE_DR && select_scan) begin
            test_mode <= scan_select_bit;
        end
    end

    // BIST START HANDSHAKE
    // The request is a four-phase level: it rises only while the previous
    // acknowledge is low and falls once the acknowledge is seen. It rises at
    // the edge that leaves Update-DR, so a start needs no later tck edge.
    assign start_update = (state == UPDATE_DR) & select_bist & bist_register[0];
    assign answered = bist_start_request & ack_seen;

    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            start_pending <= 1'b0;
            bist_start_request <= 1'b0;
        end else if (state == TEST_LOGIC_RESET) begin
            start_pending <= 1'b0;
            bist_start_request <= 1'b0;
        end else begin
            if (start_update) begin
                start_pending <= 1'b1;
            end else if (answered) begin
                start_pending <= 1'b0;
            end

            if (answered) begin
                bist_start_request <= 1'b0;
            end else if ((start_pending || start_update) && !ack_seen) begin
                bist_start_request <= 1'b1;
            end
        end
    end

endmodule
