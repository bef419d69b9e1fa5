// Simulation model of the 128 x 64 two-port register file macro.
module fakeregfile_128x64 (
    input  logic        rclk,
    input  logic        wclk,
    input  logic        ren_in,
    input  logic        wen_in,
    input  logic [6:0]  raddr_in,
    input  logic [6:0]  waddr_in,
    input  logic [63:0] wdata_in,
    input  logic [63:0] wmask_in,
    output logic [63:0] rdata_out
);

    localparam logic [63:0] STUCK_BITS = 64'h0000_0020_0000_0000;   // read data bit 37

    typedef enum int {
        NO_FAULT,
        STUCK_AT_0,
        STUCK_AT_1,
        NO_RISE,
        NO_FALL,
        ADDRESS_ALIAS,
        COUPLING,
        MASK_IGNORED,
        READ_ADDRESS_STUCK,
        WRITE_ADDRESS_STUCK
    } fault_t;

    logic [63:0] memory [128];
    logic [63:0] stuck_mask = '0;

    fault_t      fault = NO_FAULT;
    string       fault_name = "";
    string       fault_macro = "";
    int          fault_word = 45;
    int          fault_bit = 17;
    int          fault_other = 82;
    int          fault_value = 0;

    logic [6:0]  write_address;
    logic [6:0]  read_address;
    logic [63:0] write_mask;
    logic [63:0] old_word;
    logic [63:0] new_word;
    logic [63:0] read_word;

    // PLANTED FAULTS
    // Test code, not part of the design: +stuck_sram=NAME[,NAME] holds read data bit 37 at 1
    // in each instance whose path contains one of the names, so that BIST must fail it.
    // +sram_fault=KIND with +sram_fault_macro=NAME plants one memory fault in the instances
    // whose path contains NAME, placed by +sram_fault_word, _bit, _other and _value.
    function automatic bit path_contains(string path, string name);
        for (int i = 0; i + name.len() <= path.len(); i++) begin
            if (path.substr(i, i + name.len() - 1) == name) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    function automatic fault_t fault_kind(string name);
        case (name)
            "stuck_at_0": return STUCK_AT_0;
            "stuck_at_1": return STUCK_AT_1;
            "no_rise": return NO_RISE;
            "no_fall": return NO_FALL;
            "address_alias": return ADDRESS_ALIAS;
            "coupling": return COUPLING;
            "mask_ignored": return MASK_IGNORED;
            "read_address_stuck": return READ_ADDRESS_STUCK;
            "write_address_stuck": return WRITE_ADDRESS_STUCK;
            default: return NO_FAULT;
        endcase
    endfunction

    initial begin
        string names;
        string path;
        int first;
        path = $sformatf("%m");
        if ($value$plusargs("stuck_sram=%s", names)) begin
            first = 0;
            for (int i = 0; i <= names.len(); i++) begin
                if (i == names.len() || names[i] == ",") begin
                    if (i > first && path_contains(path, names.substr(first, i - 1))) begin
                        stuck_mask = STUCK_BITS;
                        $display("%s: read data bit 37 stuck at 1", path);
                    end
                    first = i + 1;
                end
            end
        end

        void'($value$plusargs("sram_fault=%s", fault_name));
        void'($value$plusargs("sram_fault_macro=%s", fault_macro));
        void'($value$plusargs("sram_fault_word=%d", fault_word));
        void'($value$plusargs("sram_fault_bit=%d", fault_bit));
        void'($value$plusargs("sram_fault_other=%d", fault_other));
        void'($value$plusargs("sram_fault_value=%d", fault_value));
        if (fault_name != "") begin
            if (fault_kind(fault_name) == NO_FAULT || fault_macro == "") begin
                $fatal(1, "%s: +sram_fault=%s needs a known kind and +sram_fault_macro", path, fault_name);
            end
            if (path_contains(path, fault_macro)) begin
                fault = fault_kind(fault_name);
                $display("%s: planted fault %s word %0d bit %0d other %0d value %0d",
                         path, fault_name, fault_word, fault_bit, fault_other, fault_value);

                // A faulty macro starts from a fixed mixed pattern, as silicon starts
                // from random content, so that a word that the fault keeps from
                // every write reads as a definite value rather than unknown.
                for (int word = 0; word < 128; word++) begin
                    memory[word] = {32'(word) * 32'h9E37_79B9, ~32'(word) * 32'h85EB_CA6B};
                end
            end
        end
    end

    // Address faults act on both ports. An aliased address reaches the
    // other word instead of its own.
    function automatic logic [6:0] port_address(logic [6:0] address, bit stuck);
        logic [6:0] result;
        result = address;
        if (stuck) begin
            result[fault_bit] = fault_value[0];
        end
        if (fault == ADDRESS_ALIAS && result == fault_other[6:0]) begin
            result = fault_word[6:0];
        end
        return result;
    endfunction

    // Transition faults keep the old value of the cell.
    function automatic logic [63:0] written_word(logic [63:0] old_value, logic [63:0] new_value, logic [6:0] address);
        logic [63:0] result;
        result = new_value;
        if (address == fault_word[6:0]) begin
            if (fault == NO_RISE && old_value[fault_bit] === 1'b0 && new_value[fault_bit] === 1'b1) begin
                result[fault_bit] = 1'b0;
            end
            if (fault == NO_FALL && old_value[fault_bit] === 1'b1 && new_value[fault_bit] === 1'b0) begin
                result[fault_bit] = 1'b1;
            end
        end
        return result;
    endfunction

    function automatic logic [63:0] stored_word(logic [63:0] value, logic [6:0] address);
        logic [63:0] result;
        result = value;
        if (address == fault_word[6:0]) begin
            if (fault == STUCK_AT_0) begin
                result[fault_bit] = 1'b0;
            end
            if (fault == STUCK_AT_1) begin
                result[fault_bit] = 1'b1;
            end
        end
        return result;
    endfunction

    assign write_address = port_address(waddr_in, fault == WRITE_ADDRESS_STUCK);
    assign read_address = port_address(raddr_in, fault == READ_ADDRESS_STUCK);
    assign write_mask = (fault == MASK_IGNORED) ? wmask_in | (64'hff << (8 * fault_bit)) : wmask_in;
    assign old_word = memory[write_address];
    assign new_word = written_word(old_word, (old_word & ~write_mask) | (wdata_in & write_mask), write_address);
    assign read_word = stored_word(memory[read_address], read_address);

    // WRITE PORT
    // A coupled pair: a write that raises the bit in the aggressor word
    // sets the same bit of the victim word.

    always_ff @(posedge wclk) begin
        if (wen_in) begin
            memory[write_address] <= new_word;
            if (fault == COUPLING && write_address == fault_word[6:0]
                    && old_word[fault_bit] === 1'b0 && new_word[fault_bit] === 1'b1) begin
                memory[fault_other][fault_bit] <= 1'b1;
            end
        end
    end

    // READ PORT
    // The corrupt word follows the port addresses. A read that an address
    // fault steers onto the word being written returns its old value, which
    // is the weaker case for the BIST to catch.

    always_ff @(posedge rclk) begin
        if (ren_in) begin
            if (wen_in && (waddr_in == raddr_in)) begin
                rdata_out <= ~read_word | stuck_mask;   // undefined in the macro, so deliberately corrupt
            end else begin
                rdata_out <= read_word | stuck_mask;
            end
        end
    end

endmodule
