// Self-checking top-level testbench of efpga_top, driven and judged at its ports only.
module efpga_tb;

    timeunit 1ns;
    timeprecision 1ps;

    // SIZES
    localparam int RING_BYTES     = 6018;
    localparam int TILE_POSITIONS = 720;
    localparam int ROW_1_BASE     = 3009;
    localparam int SEGMENT_A_BASE = 2880;
    localparam int SEGMENT_B_BASE = 5889;
    localparam int ELEMENTS       = 1024;
    localparam int MAX_CYCLES     = 4096;
    localparam int MAX_PATHS      = 64;
    localparam int BRAM_WORDS     = 128;
    localparam int SEEN_BRAMS     = 4;
    localparam int SCRIPT_WORDS   = 1024;

    // RING COMMANDS
    localparam logic [7:0] COMMAND_STATUS   = 8'h00;
    localparam logic [7:0] COMMAND_LOAD     = 8'h01;
    localparam logic [7:0] COMMAND_RUN      = 8'h02;
    localparam logic [7:0] COMMAND_STOP     = 8'h03;
    localparam logic [7:0] COMMAND_CAPTURE  = 8'h04;
    localparam logic [7:0] COMMAND_READBACK = 8'h05;
    localparam logic [7:0] COMMAND_HOLD     = 8'h06;

    // STATUS BITS
    localparam logic [7:0] LOADED    = 8'h01;
    localparam logic [7:0] HELD      = 8'h02;
    localparam logic [7:0] STOPPED   = 8'h04;
    localparam logic [7:0] BIST_BUSY = 8'h08;
    localparam logic [7:0] BIST_DONE = 8'h10;
    localparam logic [7:0] BIST_PASS = 8'h20;
    localparam logic [7:0] REFUSED   = 8'h40;

    // TAP
    localparam logic [3:0]  INSTRUCTION_IDCODE   = 4'b0001;
    localparam logic [3:0]  INSTRUCTION_BIST     = 4'b1000;
    localparam logic [3:0]  INSTRUCTION_SCAN_SEL = 4'b1001;
    localparam logic [3:0]  INSTRUCTION_BYPASS   = 4'b1111;
    localparam logic [31:0] IDCODE_VALUE         = 32'h2CE5_1001;
    localparam int          BIST_BITS            = 25;
    localparam logic [24:0] BIST_ALL_PASSED      = {1'b0, 8'h00, 8'hFF, 8'hFF};

    // LIMITS
    localparam int COMMAND_TIMEOUT = 4000;      // cfg_clk cycles
    localparam int BYTE_TIMEOUT    = 200;
    localparam int BIST_POLLS      = 12;
    localparam longint SYNC_MARGIN = 80;        // fabric_clk cycles of crossing delay allowed
    localparam real    SLOW_FABRIC_PERIOD_NS = 30.0;
    localparam int     PACE_MARGIN_BYTES = 16;
    localparam int     STOPPED_RESET_POLLS = 40;
    localparam real    ACCEPT_FABRIC_PERIOD_NS = 200.0;
    localparam int     ACCEPT_POLLS = 8;

    typedef enum logic [3:0] {
        TEST_LOGIC_RESET, RUN_TEST_IDLE,
        SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
        SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
    } tap_state_t;

    typedef enum logic [1:0] {
        TRAFFIC_IDLE,
        TRAFFIC_CASE,
        TRAFFIC_BRAM,
        TRAFFIC_POINTS
    } traffic_t;

    // PORTS
    logic         fabric_clk = 1'b0;
    logic         cfg_clk = 1'b0;
    logic         tck = 1'b0;
    logic         fabric_rst_n = 1'b0;
    logic         cfg_rst_n = 1'b0;
    logic         trst_n = 1'b0;
    logic [127:0] soc_in = '0;
    logic [127:0] soc_out;
    logic         soc_out_advance;
    logic [7:0]   ring_in = '0;
    logic         ring_in_valid = 1'b0;
    logic [7:0]   ring_out;
    logic         ring_out_valid;
    logic         tms = 1'b1;
    logic         tdi = 1'b0;
    logic         tdo;
    logic         scan_en = 1'b0;
    logic [31:0]  scan_in = '0;
    logic [31:0]  scan_out;

    efpga_top dut (
        .fabric_clk      (fabric_clk),
        .cfg_clk         (cfg_clk),
        .tck             (tck),
        .fabric_rst_n    (fabric_rst_n),
        .cfg_rst_n       (cfg_rst_n),
        .trst_n          (trst_n),
        .soc_in          (soc_in),
        .soc_out         (soc_out),
        .soc_out_advance (soc_out_advance),
        .ring_in         (ring_in),
        .ring_in_valid   (ring_in_valid),
        .ring_out        (ring_out),
        .ring_out_valid  (ring_out_valid),
        .tms             (tms),
        .tdi             (tdi),
        .tdo             (tdo),
        .scan_en         (scan_en),
        .scan_in         (scan_in),
        .scan_out        (scan_out)
    );

    // CLOCKS
    localparam real FABRIC_START_NS = 0.313;
    localparam real CFG_START_NS    = 1.717;
    localparam real TCK_START_NS    = 3.931;

    real fabric_period_ns = 1.176;
    real power_up_period_ns = 1.176;                // fabric_clk period of the run, from +period_ns
    real paced_period_ns = 0.0;                     // fabric_clk period to return to, 0 when not paced
    bit  pace_loads = 1'b1;
    bit  fabric_clock_running = 1'b1;   // cleared, fabric_clk stops low and keeps its phase

    // Set between tests with the clocks stopped low. Each generator then waits, and starts
    // again from its offset once it clears, so every test sees the clock phases of time 0.
    bit clocks_parked = 1'b0;
    int parked_clocks = 0;

    // The three clocks start at unrelated offsets, so no edges line up.
    initial begin
        void'($value$plusargs("period_ns=%f", fabric_period_ns));
        power_up_period_ns = fabric_period_ns;
        forever begin
            #(FABRIC_START_NS);
            while (!clocks_parked) begin
                #(fabric_period_ns / 2.0);
                if (fabric_clock_running || fabric_clk) begin
                    fabric_clk = ~fabric_clk;
                end
            end
            parked_clocks++;
            wait (!clocks_parked);
        end
    end

    // cleared, cfg_clk stops low and keeps its phase, and rises once for each pulse asked
    bit cfg_clock_running = 1'b1;
    int cfg_pulses_asked = 0;

    initial begin
        forever begin
            #(CFG_START_NS);
            while (!clocks_parked) begin
                #2.5;
                if (cfg_clock_running || cfg_clk) begin
                    cfg_clk = ~cfg_clk;
                end else if (cfg_pulses_asked > 0) begin
                    cfg_pulses_asked--;
                    cfg_clk = 1'b1;
                end
            end
            parked_clocks++;
            wait (!clocks_parked);
        end
    end

    // cleared, tck stops low and keeps its phase
    bit tck_running = 1'b1;

    initial begin
        forever begin
            #(TCK_START_NS);
            while (!clocks_parked) begin
                #10.0;
                if (tck_running || tck) begin
                    tck = ~tck;
                end
            end
            parked_clocks++;
            wait (!clocks_parked);
        end
    end

    // REPORTING
    string test_name = "workload";
    string case_name = "";
    string case_list [$];
    int    error_count = 0;
    int    test_errors = 0;                     // of the test now running

    function automatic void fail(string message);
        error_count++;
        test_errors++;
        if (test_errors <= 40) begin
            $display("ERROR at %0.3f ns: %s", $realtime, message);
        end
    endfunction

    task automatic finish_run();
        #1;
        if (error_count == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL with %0d errors", error_count);
        end
        $finish;
    endtask

    task automatic fatal(string message);
        fail(message);
        finish_run();
    endtask

    function automatic void check(bit condition, string message);
        if (!condition) begin
            fail(message);
        end
    endfunction

    // CASE FILES
    logic [8:0]    bitstream_words [RING_BYTES];     // bit 8 marks a line missing from the file
    logic [7:0]    bitstream [RING_BYTES];
    logic [31:0]   cycle_words [1];
    logic [128:0]  soc_in_vectors [MAX_CYCLES];
    logic [128:0]  soc_out_vectors [MAX_CYCLES];
    logic [1024:0] state_vectors [MAX_CYCLES];
    logic [31:0]   path_words [MAX_PATHS];        // soc_in bit [23:16], soc_out bit [15:8], latency [7:0]
    int            case_cycles = 0;
    int            path_count = 0;

    task automatic require_file(string path);
        int descriptor;
        descriptor = $fopen(path, "r");
        if (descriptor == 0) begin
            fatal({"cannot read ", path});
        end
        $fclose(descriptor);
    endtask

    task automatic read_case(string name, bit with_paths);
        string folder;
        folder = {"tests/cases/", name, "/"};
        case_name = name;

        require_file({folder, "bitstream.hex"});
        foreach (bitstream_words[k]) bitstream_words[k] = 9'h100;
        $readmemh({folder, "bitstream.hex"}, bitstream_words);
        foreach (bitstream_words[k]) begin
            if (bitstream_words[k][8] !== 1'b0) begin
                fatal($sformatf("%s: bitstream.hex ends at byte %0d of %0d", name, k, RING_BYTES));
            end
            bitstream[k] = bitstream_words[k][7:0];
        end

        require_file({folder, "cycles.hex"});
        cycle_words[0] = '1;
        $readmemh({folder, "cycles.hex"}, cycle_words);
        case_cycles = int'(cycle_words[0]);
        if (case_cycles < 1 || case_cycles > MAX_CYCLES) begin
            fatal($sformatf("%s: %0d cycles, the bench holds 1 to %0d", name, case_cycles, MAX_CYCLES));
        end

        foreach (soc_in_vectors[k]) soc_in_vectors[k] = {1'b1, 128'h0};
        foreach (soc_out_vectors[k]) soc_out_vectors[k] = {1'b1, 128'h0};
        foreach (state_vectors[k]) state_vectors[k] = {1'b1, 1024'h0};
        require_file({folder, "soc_in.hex"});
        require_file({folder, "soc_out.hex"});
        require_file({folder, "state.hex"});
        $readmemh({folder, "soc_in.hex"}, soc_in_vectors);
        $readmemh({folder, "soc_out.hex"}, soc_out_vectors);
        $readmemh({folder, "state.hex"}, state_vectors);
        for (int k = 0; k < case_cycles; k++) begin
            if (soc_in_vectors[k][128] !== 1'b0 || soc_out_vectors[k][128] !== 1'b0 || state_vectors[k][1024] !== 1'b0) begin
                fatal($sformatf("%s: vector files end before cycle %0d of %0d", name, k, case_cycles));
            end
        end

        path_count = 0;
        if (with_paths) begin
            require_file({folder, "paths.hex"});
            foreach (path_words[k]) path_words[k] = '1;
            $readmemh({folder, "paths.hex"}, path_words);
            while (path_count < MAX_PATHS && path_words[path_count] !== '1) begin
                path_count++;
            end
            if (path_count == 0) begin
                fatal($sformatf("%s: paths.hex holds no path", name));
            end
        end

        $display("case %s: %0d cycles, %0d paths", name, case_cycles, path_count);
    endtask

    // BITSTREAM LAYOUT
    logic [7:0] load_image [RING_BYTES];
    logic [7:0] readback_image [RING_BYTES];
    logic [7:0] first_readback [RING_BYTES];

    function automatic int tile_base(int tile);
        return tile < 4 ? TILE_POSITIONS * tile : ROW_1_BASE + TILE_POSITIONS * (tile - 4);
    endfunction

    // load byte to ring position
    function automatic int stream_index(int position);
        return RING_BYTES - 1 - position;
    endfunction

    // cluster status byte
    function automatic int status_index(int tile, int cluster);
        return stream_index(tile_base(tile) + 37 * cluster + 36);
    endfunction

    function automatic void set_spine_select(int segment_base, int select, logic [2:0] value);
        int bit_index;
        for (int i = 0; i < 3; i++) begin
            bit_index = 3 * select + i;
            load_image[stream_index(segment_base + bit_index / 8)][bit_index % 8] = value[i];
        end
    endfunction

    // spine segment select order
    function automatic int field_select(int column, int field);
        return 70 * (3 - column) + 64 + field;
    endfunction

    function automatic int soc_out_select(int bit_index);
        return 280 + bit_index;
    endfunction

    // Tiles stay all zero. Block RAMs 0 to 3 take every field from soc_in, and their
    // read data reaches soc_out: rd(0)[31:0], rd(2)[63:32], rd(1)[31:0], rd(3)[63:32].
    function automatic void build_bram_image();
        int segment;
        logic [2:0] value;

        foreach (load_image[k]) load_image[k] = 8'h00;

        for (int row = 0; row < 2; row++) begin
            segment = row == 0 ? SEGMENT_A_BASE : SEGMENT_B_BASE;
            for (int column = 0; column < 4; column++) begin
                for (int field = 0; field < 6; field++) begin
                    value = column < 2 ? 3'd4 : 3'd7;
                    if (column == 0 && field == 0) begin
                        value = 3'd5;
                    end
                    set_spine_select(segment, field_select(column, field), value);
                end
            end
            for (int j = 0; j < 64; j++) begin
                value = j >= 32 ? 3'd7 : (row == 0 ? 3'd4 : 3'd5);
                set_spine_select(segment, soc_out_select(j), value);
            end
        end
    endfunction

    // A stream whose first bytes, once shifted in, set the spine selects to 6: a block RAM
    // whose selects it reaches would write all ones to word 127 if the fabric ran.
    function automatic void build_aggressor_image(int shifted);
        logic [7:0] pattern [3];
        int position;
        pattern[0] = 8'hB6;
        pattern[1] = 8'h6D;
        pattern[2] = 8'hDB;
        foreach (load_image[k]) begin
            position = shifted - 1 - k;
            load_image[k] = pattern[((position - SEGMENT_A_BASE) % 3 + 3) % 3];
        end
    endfunction

    // BLOCK RAM MODEL
    logic [63:0]  bram_memory [SEEN_BRAMS][BRAM_WORDS];
    logic [7:0]   bram_memory_known [SEEN_BRAMS][BRAM_WORDS] = '{default: '{default: 8'h00}};
    logic [63:0]  bram_read_data [SEEN_BRAMS];
    logic [7:0]   bram_read_known [SEEN_BRAMS] = '{default: 8'h00};
    logic [127:0] bram_soc_register = '0;
    logic [127:0] bram_script [SCRIPT_WORDS];     // soc_in words still to send, from script_head
    int           script_head = 0;
    int           script_tail = 0;
    bit           bram_read_fresh = 1'b0;
    int           bram_reads_checked = 0;
    bit           bram_write_always [SEEN_BRAMS] = '{default: 1'b0};   // enable select 6
    bit           bram_read_always [SEEN_BRAMS] = '{default: 1'b0};
    int           bram_shown_address [SEEN_BRAMS] = '{default: -1};   // word in the read data, -1 if none
    logic [31:0]  bram_shown_word [SEEN_BRAMS][BRAM_WORDS];             // its soc_out bits, as last seen
    bit           bram_shown [SEEN_BRAMS][BRAM_WORDS];

    function automatic logic [31:0] byte_bits(logic [3:0] known);
        return {{8{known[3]}}, {8{known[2]}}, {8{known[1]}}, {8{known[0]}}};
    endfunction

    // soc_in word for the image: si[127:64] is the write data of RAMs 0 and 1,
    // si[63:0] holds the controls and is the write data of RAMs 2 and 3.
    function automatic logic [127:0] bram_word(bit write, bit read, logic [6:0] write_address,
                                               logic [6:0] read_address, logic [7:0] mask,
                                               logic [31:0] low_data, logic [31:0] high_data);
        logic [127:0] word;
        word = '0;
        word[6:0] = write_address;
        word[14:8] = read_address;
        word[16] = write;
        word[17] = read;
        word[31:24] = mask;
        word[63:32] = high_data;
        word[95:64] = low_data;
        word[127:96] = ~low_data;
        return word;
    endfunction

    function automatic logic [31:0] low_pattern(int address, int round);
        return 32'h9E37_79B9 * (address + 1) ^ (32'h0101_0101 * round);
    endfunction

    function automatic logic [31:0] high_pattern(int address, int round);
        return 32'h7F4A_7C15 * (address + 3) ^ (32'h1010_1010 * round);
    endfunction

    // The script is a plain array: Verilator lost the last word of a queue popped in the monitor.
    function automatic void script_push(logic [127:0] word);
        if (script_head == script_tail) begin
            script_head = 0;
            script_tail = 0;
        end
        if (script_tail == SCRIPT_WORDS) begin
            fail("block RAM script overflow");
            return;
        end
        bram_script[script_tail] = word;
        script_tail++;
    endfunction

    function automatic void script_clear();
        script_head = script_tail;
    endfunction

    function automatic void bram_write(int address, logic [7:0] mask, int round);
        script_push(bram_word(1'b1, 1'b0, address[6:0], 7'd0, mask, low_pattern(address, round), high_pattern(address, round)));
    endfunction

    function automatic void bram_read(int address);
        script_push(bram_word(1'b0, 1'b1, 7'd0, address[6:0], 8'h00, $urandom, $urandom));
    endfunction

    // A hold or reset clears the SoC input register but keeps the read data.
    function automatic void bram_model_reset();
        bram_soc_register = '0;
        bram_read_fresh = 1'b0;
    endfunction

    // state after BIST
    function automatic void bram_model_zero();
        foreach (bram_memory[b, a]) begin
            bram_memory[b][a] = '0;
            bram_memory_known[b][a] = 8'hFF;
        end
        foreach (bram_read_data[b]) begin
            bram_read_data[b] = '0;
            bram_read_known[b] = 8'hFF;
            bram_shown_address[b] = -1;
        end
    endfunction

    // state after a BIST cut short
    function automatic void bram_model_unknown();
        foreach (bram_memory_known[b, a]) begin
            bram_memory_known[b][a] = 8'h00;
        end
        foreach (bram_read_known[b]) begin
            bram_read_known[b] = 8'h00;
            bram_shown_address[b] = -1;
        end
    endfunction

    // soc_out bits of a block RAM word
    function automatic logic [31:0] bram_half(int b, logic [63:0] word);
        return b < 2 ? word[31:0] : word[63:32];
    endfunction

    function automatic logic [31:0] bram_soc_out_bits(int b);
        case (b)
            0:       return soc_out[31:0];
            1:       return soc_out[95:64];
            2:       return soc_out[63:32];
            default: return soc_out[127:96];
        endcase
    endfunction

    // soc_out expected from the read data, and the bits of it that the model knows
    function automatic void bram_view(output logic [127:0] expected, output logic [127:0] known);
        expected = {bram_read_data[3][63:32], bram_read_data[1][31:0], bram_read_data[2][63:32], bram_read_data[0][31:0]};
        known = {byte_bits(bram_read_known[3][7:4]), byte_bits(bram_read_known[1][3:0]),
                 byte_bits(bram_read_known[2][7:4]), byte_bits(bram_read_known[0][3:0])};
    endfunction

    function automatic void bram_edge_result(logic [127:0] taken_word);
        logic [127:0] expected;
        logic [127:0] known;
        logic [63:0]  data;
        logic [6:0]   write_address;
        logic [6:0]   read_address;
        logic [7:0]   mask;
        bit           write;
        bit           read;
        bit           write_here;
        bit           read_here;

        // soc_out from earlier read data
        bram_view(expected, known);
        if (((soc_out ^ expected) & known) !== '0) begin
            fail($sformatf("block RAM read: soc_out %h, expected %h under %h", soc_out, expected, known));
        end
        if (bram_read_fresh && known == '1) begin
            bram_reads_checked++;
        end
        for (int b = 0; b < SEEN_BRAMS; b++) begin
            if (bram_shown_address[b] >= 0) begin
                bram_shown_word[b][bram_shown_address[b]] = bram_soc_out_bits(b);
                bram_shown[b][bram_shown_address[b]] = 1'b1;
            end
        end

        // memory port
        write = bram_soc_register[16];
        read = bram_soc_register[17];
        write_address = bram_soc_register[6:0];
        read_address = bram_soc_register[14:8];
        mask = bram_soc_register[31:24];
        for (int b = 0; b < SEEN_BRAMS; b++) begin
            data = b < 2 ? bram_soc_register[127:64] : bram_soc_register[63:0];
            write_here = write | bram_write_always[b];
            read_here = read | bram_read_always[b];
            if (read_here && write_here && read_address == write_address) begin
                bram_read_data[b] = '0;
                bram_read_known[b] = 8'hFF;
                bram_shown_address[b] = -1;
            end else if (read_here) begin
                bram_read_data[b] = bram_memory[b][read_address];
                bram_read_known[b] = bram_memory_known[b][read_address];
                bram_shown_address[b] = read_address;
            end
            if (write_here) begin
                for (int i = 0; i < 8; i++) begin
                    if (mask[i]) begin
                        bram_memory[b][write_address][8*i +: 8] = data[8*i +: 8];
                        bram_memory_known[b][write_address][i] = 1'b1;
                    end
                end
            end
        end
        bram_read_fresh = read;

        bram_soc_register = taken_word;
    endfunction

    // FABRIC SIDE
    longint       fabric_cycles = 0;
    int           advance_count = 0;
    int           case_edge = 0;
    logic         pending_advance = 1'b0;
    logic [127:0] pending_word = '0;
    logic [127:0] last_soc_out = '0;
    bit           fabric_checks = 1'b0;
    bit           advance_forbidden = 1'b0;
    bit           soc_out_zero_required = 1'b0;
    bit           soc_out_hold_required = 1'b0;
    traffic_t     traffic = TRAFFIC_IDLE;
    int           case_mismatches = 0;
    int           case_change_edges = 0;
    int           case_changes_seen = 0;
    int           edges_beyond_case = 0;
    longint       first_advance_cycle = -1;
    realtime      first_advance_time = 0.0;
    logic [127:0] first_advance_soc_out = '0;   // soc_out after that edge
    realtime      fabric_edge_time = 0.0;       // last rising edge of fabric_clk
    longint       last_advance_cycle = 0;       // fabric_clk edge number of the last advancing edge
    realtime      last_advance_time = 0.0;
    longint       edge_offset = 0;              // edge number less case edge while a case runs
    logic [127:0] observed_soc_out [MAX_CYCLES];

    always @(posedge fabric_clk) begin
        fabric_cycles++;
        fabric_edge_time = $realtime;
    end

    // Results are judged and inputs driven mid-cycle, so no edge race arises.
    always @(negedge fabric_clk) begin
        if (fabric_checks) begin
            fabric_edge_result();
        end
        fabric_next_edge();
    end

    function automatic logic [127:0] random_word();
        return {$urandom, $urandom, $urandom, $urandom};
    endfunction

    function automatic void fabric_edge_result();
        if (pending_advance) begin
            advance_count++;
            if (first_advance_cycle < 0) begin
                first_advance_cycle = fabric_cycles;
                first_advance_time = fabric_edge_time;
                first_advance_soc_out = soc_out;
            end
            last_advance_cycle = fabric_cycles;
            last_advance_time = fabric_edge_time;
            case (traffic)
                TRAFFIC_CASE: case_edge_result();
                TRAFFIC_BRAM: bram_edge_result(pending_word);
                TRAFFIC_POINTS: points_edge_result(pending_word);
                default: ;
            endcase
        end else begin
            if (soc_out !== last_soc_out && soc_out !== '0) begin
                fail($sformatf("soc_out changed from %h to %h at an edge with soc_out_advance low", last_soc_out, soc_out));
            end else if (soc_out_hold_required && soc_out !== last_soc_out) begin
                fail("soc_out changed while the fabric clock was stopped");
            end
        end

        if (soc_out_zero_required && soc_out !== '0) begin
            fail($sformatf("soc_out is %h while the fabric is held", soc_out));
        end

        last_soc_out = soc_out;
    endfunction

    function automatic void fabric_next_edge();
        if (fabric_checks && $isunknown(soc_out_advance)) begin
            fail("soc_out_advance is unknown");
        end
        pending_advance = soc_out_advance === 1'b1;
        if (fabric_checks && pending_advance && advance_forbidden) begin
            fail("soc_out_advance is high while the fabric must be held or stopped");
        end

        // Junk goes on soc_in before every edge that does not advance.
        if (pending_advance && traffic == TRAFFIC_CASE && case_edge < case_cycles) begin
            pending_word = soc_in_vectors[case_edge][127:0];
        end else if (pending_advance && (traffic == TRAFFIC_BRAM || traffic == TRAFFIC_POINTS) && script_head < script_tail) begin
            pending_word = bram_script[script_head];
            script_head++;
        end else if (pending_advance && (traffic == TRAFFIC_BRAM || traffic == TRAFFIC_POINTS)) begin
            pending_word = '0;
        end else begin
            pending_word = random_word();
        end
        soc_in = pending_word;
    endfunction

    function automatic void case_edge_result();
        logic [127:0] expected;
        logic [127:0] previous;

        if (case_edge >= case_cycles) begin
            edges_beyond_case++;
            return;
        end

        expected = soc_out_vectors[case_edge][127:0];
        previous = case_edge == 0 ? '0 : soc_out_vectors[case_edge - 1][127:0];
        observed_soc_out[case_edge] = soc_out;
        if (soc_out !== expected) begin
            case_mismatches++;
            fail($sformatf("case %s edge %0d: soc_out %h, model %h", case_name, case_edge, soc_out, expected));
        end
        edge_offset = fabric_cycles - case_edge - 1;

        if (expected != previous) begin
            case_change_edges++;
            if (soc_out !== last_soc_out) begin
                case_changes_seen++;
            end
        end

        case_edge++;
    endfunction

    // WAITING
    // Counted from the last rising edge, since the period changes while the ring shifts.
    // Both hold only while the period is the same between that edge and the moment.
    function automatic longint edges_before(realtime moment);
        return fabric_cycles + longint'($floor((moment - fabric_edge_time) / fabric_period_ns + 0.5));
    endfunction

    function automatic real fabric_phase(realtime moment);
        real periods;
        periods = (moment - fabric_edge_time) / fabric_period_ns + 0.5;
        return (periods - $floor(periods)) * fabric_period_ns;
    endfunction

    task automatic wait_fabric_cycles(int count);
        repeat (count) @(negedge fabric_clk);
    endtask

    task automatic wait_cfg_cycles(int count);
        repeat (count) @(negedge cfg_clk);
    endtask

    task automatic wait_advances(int count);
        int target;
        int waited;
        target = advance_count + count;
        waited = 0;
        while (advance_count < target) begin
            @(negedge fabric_clk);
            waited++;
            if (waited > 20 * count + 200) begin
                fatal($sformatf("%0d advancing edges expected, %0d seen", count, count - (target - advance_count)));
            end
        end
    endtask

    task automatic wait_case_edge(int target);
        int waited;
        waited = 0;
        while (case_edge < target) begin
            @(negedge fabric_clk);
            waited++;
            if (waited > 20 * (target + 10)) begin
                fatal($sformatf("case %s stalled at edge %0d before edge %0d", case_name, case_edge, target));
            end
        end
    endtask

    task automatic bram_drain();
        int waited;
        waited = 0;
        while (script_head < script_tail) begin
            @(negedge fabric_clk);
            waited++;
            if (waited > 20 * BRAM_WORDS * 4) begin
                fatal("the block RAM script is not taken");
            end
        end
        wait_advances(4);
    endtask

    // RING HOST
    logic [7:0] ring_queue [$];
    realtime    command_time = 0.0;             // cfg_clk edge that takes the last command
    bit         ring_checks = 1'b0;
    int         load_bytes_sent = 0;
    realtime    last_byte_time = 0.0;           // cfg_clk edge that takes the last load byte

    always @(negedge cfg_clk) begin
        if (ring_checks) begin
            if ($isunknown(ring_out_valid)) begin
                fail("ring_out_valid is unknown");
            end else if (ring_out_valid) begin
                if ($isunknown(ring_out)) begin
                    fail("ring_out is unknown while valid");
                end
                ring_queue.push_back(ring_out);
            end
        end
    end

    task automatic ring_send(logic [7:0] value);
        @(negedge cfg_clk);
        command_time = $realtime + 2.5;
        ring_in = value;
        ring_in_valid = 1'b1;
        @(negedge cfg_clk);
        ring_in = $urandom;
        ring_in_valid = 1'b0;
    endtask

    task automatic ring_receive(output logic [7:0] value, input int timeout, input string what);
        int waited;
        waited = 0;
        while (ring_queue.size() == 0) begin
            @(negedge cfg_clk);
            waited++;
            if (waited > timeout) begin
                fatal({"no ring answer to ", what});
            end
        end
        value = ring_queue.pop_front();
    endtask

    task automatic ring_receive_status(output logic [7:0] status, input int timeout, input string what);
        ring_receive(status, timeout, what);
        if (status[7] !== 1'b0) begin
            fail({"reserved status bit set in the answer to ", what});
        end
    endtask

    task automatic ring_expect_silence(int cycles, string what);
        wait_cfg_cycles(cycles);
        if (ring_queue.size() != 0) begin
            fail($sformatf("%0d unexpected ring bytes after %s", ring_queue.size(), what));
            ring_queue.delete();
        end
    endtask

    function automatic void expect_status(logic [7:0] status, logic [7:0] care, logic [7:0] value, string what);
        if ((status & care) !== (value & care)) begin
            fail($sformatf("%s: status %b, expected %b in bits %b", what, status, value, care));
        end
    endfunction

    task automatic ring_command(logic [7:0] command, output logic [7:0] status, input string what);
        if (ring_queue.size() != 0) begin
            fail($sformatf("%0d unexpected ring bytes before %s", ring_queue.size(), what));
            ring_queue.delete();
        end
        ring_send(command);
        ring_receive_status(status, COMMAND_TIMEOUT, what);
    endtask

    task automatic ring_status(output logic [7:0] status);
        ring_command(COMMAND_STATUS, status, "STATUS");
    endtask

    task automatic ring_run();
        logic [7:0] status;
        advance_forbidden = 1'b0;
        soc_out_zero_required = 1'b0;
        soc_out_hold_required = 1'b0;
        first_advance_cycle = -1;
        ring_command(COMMAND_RUN, status, "RUN");
        expect_status(status, LOADED | HELD | STOPPED | REFUSED, LOADED, "RUN");
    endtask

    task automatic ring_stop();
        logic [7:0] status;
        ring_command(COMMAND_STOP, status, "STOP");
        expect_status(status, STOPPED | REFUSED, STOPPED, "STOP");
        advance_forbidden = 1'b1;
        soc_out_hold_required = 1'b1;
    endtask

    task automatic ring_hold();
        logic [7:0] status;
        soc_out_hold_required = 1'b0;
        ring_command(COMMAND_HOLD, status, "HOLD");
        expect_status(status, HELD | STOPPED | REFUSED, HELD, "HOLD");
        advance_forbidden = 1'b1;
        soc_out_zero_required = 1'b1;
    endtask

    task automatic ring_capture();
        logic [7:0] status;
        ring_command(COMMAND_CAPTURE, status, "CAPTURE");
        expect_status(status, STOPPED | REFUSED, STOPPED, "CAPTURE");
    endtask

    task automatic ring_refused(logic [7:0] command, string what);
        logic [7:0] status;
        ring_command(command, status, what);
        expect_status(status, REFUSED, REFUSED, what);
        ring_expect_silence(40, what);
    endtask

    // A load or readback shifts the ring with the fabric held or stopped, so fabric_clk runs
    // slow through it and is back at its period PACE_MARGIN_BYTES before the last shift.
    function automatic void pace_fabric(int index, int count);
        if (index == 0 && count > PACE_MARGIN_BYTES && SLOW_FABRIC_PERIOD_NS > fabric_period_ns) begin
            paced_period_ns = fabric_period_ns;
            fabric_period_ns = SLOW_FABRIC_PERIOD_NS;
        end else if (paced_period_ns > 0.0 && index == count - PACE_MARGIN_BYTES) begin
            fabric_period_ns = paced_period_ns;
            paced_period_ns = 0.0;
        end
    endfunction

    task automatic ring_load_data(int byte_count);
        logic [7:0] status;
        soc_out_hold_required = 1'b0;
        ring_command(COMMAND_LOAD, status, "LOAD");
        expect_status(status, HELD | REFUSED, HELD, "LOAD ready");
        advance_forbidden = 1'b1;
        soc_out_zero_required = 1'b1;

        load_bytes_sent = 0;
        for (int k = 0; k < byte_count; k++) begin
            @(negedge cfg_clk);
            ring_in = load_image[k];
            ring_in_valid = 1'b1;
            load_bytes_sent = k + 1;
            if (pace_loads) begin
                pace_fabric(k, byte_count);
            end
            if (ring_queue.size() != 0) begin
                fail($sformatf("ring answered during the data phase of a load, at byte %0d", k));
                ring_queue.delete();
            end
        end
        @(negedge cfg_clk);
        last_byte_time = $realtime - 2.5;
        ring_in_valid = 1'b0;
    endtask

    // A short byte count leaves the load unfinished.
    task automatic ring_load(int byte_count);
        logic [7:0] status;
        ring_load_data(byte_count);
        if (byte_count == RING_BYTES) begin
            ring_receive_status(status, BYTE_TIMEOUT, "the last byte of a load");
            expect_status(status, LOADED | HELD | REFUSED, LOADED | HELD, "LOAD end");
        end
    endtask

    // RUN goes out on the first cfg_clk edge after the LOAD answer, while the ring has
    // only just stopped shifting. The release must still wait 4 cycles from the last shift,
    // which cannot come before the last data byte is taken.
    task automatic ring_load_and_run();
        logic [7:0] status;
        int waited;

        ring_load_data(RING_BYTES);
        waited = 0;
        while (ring_out_valid !== 1'b1) begin
            @(negedge cfg_clk);
            waited++;
            if (waited > BYTE_TIMEOUT) begin
                fatal("no answer to the last byte of a load");
            end
        end
        advance_forbidden = 1'b0;
        soc_out_zero_required = 1'b0;
        first_advance_cycle = -1;
        command_time = $realtime + 2.5;
        ring_in = COMMAND_RUN;
        ring_in_valid = 1'b1;
        @(negedge cfg_clk);
        ring_in = $urandom;
        ring_in_valid = 1'b0;

        ring_receive_status(status, BYTE_TIMEOUT, "the last byte of a load");
        expect_status(status, LOADED | HELD | REFUSED, LOADED | HELD, "LOAD end");
        ring_receive_status(status, COMMAND_TIMEOUT, "RUN right after the LOAD answer");
        expect_status(status, LOADED | HELD | STOPPED | REFUSED, LOADED, "RUN right after the LOAD answer");
        wait_advances(1);
        check(first_advance_time - last_byte_time >= 20.0,
              $sformatf("fabric released %0.1f ns after the last load byte, less than 4 cfg_clk cycles",
                        first_advance_time - last_byte_time));
    endtask

    task automatic ring_readback(output logic [7:0] status);
        if (ring_queue.size() != 0) begin
            fail("unexpected ring bytes before READBACK");
            ring_queue.delete();
        end
        ring_send(COMMAND_READBACK);
        for (int k = 0; k < RING_BYTES; k++) begin
            ring_receive(readback_image[k], k == 0 ? COMMAND_TIMEOUT : BYTE_TIMEOUT, "READBACK");
            pace_fabric(k, RING_BYTES);
        end
        ring_receive_status(status, BYTE_TIMEOUT, "READBACK end");
        expect_status(status, REFUSED, 8'h00, "READBACK end");
    endtask

    // RESETS
    task automatic pulse_fabric_reset(int cycles);
        @(negedge fabric_clk);
        #(fabric_period_ns / 4.0);
        fabric_rst_n = 1'b0;
        wait_fabric_cycles(cycles);
        fabric_rst_n = 1'b1;
    endtask

    // A command rides on the first cfg_clk edge after the release, and must be answered.
    task automatic pulse_cfg_reset(output logic [7:0] status);
        @(negedge cfg_clk);
        #1.1;
        cfg_rst_n = 1'b0;
        ring_in_valid = 1'b0;
        wait_cfg_cycles(4);
        advance_forbidden = 1'b1;

        // ignored bytes during reset
        ring_in = COMMAND_STATUS;
        ring_in_valid = 1'b1;
        wait_cfg_cycles(4);
        ring_in_valid = 1'b0;
        soc_out_hold_required = 1'b0;
        soc_out_zero_required = 1'b1;
        ring_queue.delete();

        @(negedge cfg_clk);
        cfg_rst_n = 1'b1;
        ring_in = COMMAND_STATUS;
        ring_in_valid = 1'b1;
        @(negedge cfg_clk);
        ring_in_valid = 1'b0;
        ring_receive_status(status, 100, "a command on the first edge after cfg_rst_n");
        expect_status(status, LOADED | REFUSED, 8'h00, "STATUS after cfg_rst_n");
        ring_expect_silence(20, "the first command after cfg_rst_n");
    endtask

    // TAP HOST
    tap_state_t tap_state = TEST_LOGIC_RESET;
    bit         tap_checks = 1'b0;
    longint     update_dr_cycle = 0;
    longint     capture_dr_cycle = 0;
    logic       tdo_after_rise = 1'b0;
    bit         tdo_after_rise_valid = 1'b0;

    function automatic tap_state_t tap_next(tap_state_t state, logic mode);
        case (state)
            TEST_LOGIC_RESET: return mode ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
            RUN_TEST_IDLE:    return mode ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_DR:        return mode ? SELECT_IR : CAPTURE_DR;
            CAPTURE_DR:       return mode ? EXIT1_DR : SHIFT_DR;
            SHIFT_DR:         return mode ? EXIT1_DR : SHIFT_DR;
            EXIT1_DR:         return mode ? UPDATE_DR : PAUSE_DR;
            PAUSE_DR:         return mode ? EXIT2_DR : PAUSE_DR;
            EXIT2_DR:         return mode ? UPDATE_DR : SHIFT_DR;
            UPDATE_DR:        return mode ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_IR:        return mode ? TEST_LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR:       return mode ? EXIT1_IR : SHIFT_IR;
            SHIFT_IR:         return mode ? EXIT1_IR : SHIFT_IR;
            EXIT1_IR:         return mode ? UPDATE_IR : PAUSE_IR;
            PAUSE_IR:         return mode ? EXIT2_IR : PAUSE_IR;
            EXIT2_IR:         return mode ? UPDATE_IR : SHIFT_IR;
            default:          return mode ? SELECT_DR : RUN_TEST_IDLE;
        endcase
    endfunction

    // tdo is launched on the rising edge: it is read in the low half of the cycle and
    // must not have moved since just after the rising edge.
    task automatic tap_step(logic mode, logic data, output logic out);
        @(negedge tck);
        #1;
        out = tdo;
        if (tap_checks) begin
            if ($isunknown(tdo)) begin
                fail($sformatf("tdo is unknown in TAP state %s", tap_state.name()));
            end else if (tap_state != SHIFT_DR && tap_state != SHIFT_IR && tdo !== 1'b0) begin
                fail($sformatf("tdo is 1 in TAP state %s", tap_state.name()));
            end
            if (tdo_after_rise_valid && tdo !== tdo_after_rise) begin
                fail($sformatf("tdo changed after the rising edge of tck in TAP state %s", tap_state.name()));
            end
        end
        tms = mode;
        tdi = data;
        @(posedge tck);
        if (tap_state == CAPTURE_DR) begin
            capture_dr_cycle = fabric_cycles;
        end
        tap_state = tap_next(tap_state, mode);
        if (tap_state == UPDATE_DR) begin
            update_dr_cycle = fabric_cycles;
        end
        #1;
        tdo_after_rise = tdo;
        tdo_after_rise_valid = 1'b1;
    endtask

    // trst_n rises with tck low, and the first rising edge after it must already act on tms
    task automatic tap_reset_by_pin();
        @(negedge tck);
        tms = 1'b0;
        tdi = 1'b0;
        #1.3;
        trst_n = 1'b0;
        tap_state = TEST_LOGIC_RESET;
        tdo_after_rise_valid = 1'b0;
        repeat (2) @(negedge tck);
        #2.9;
        trst_n = 1'b1;
        @(posedge tck);
        tap_state = tap_next(tap_state, tms);
    endtask

    task automatic park_tck();
        tck_running = 1'b0;
        if (tck) begin
            @(negedge tck);
        end
    endtask

    task automatic resume_tck();
        tck_running = 1'b1;
    endtask

    task automatic tap_reset_by_mode();
        logic out;
        repeat (5) tap_step(1'b1, 1'b0, out);
        check(tap_state == TEST_LOGIC_RESET, "TAP model not in Test-Logic-Reset");
        tap_step(1'b0, 1'b0, out);
    endtask

    task automatic tap_shift_ir(logic [3:0] instruction, output logic [3:0] captured);
        logic out;
        check(tap_state == RUN_TEST_IDLE, "instruction shift must start in Run-Test/Idle");
        tap_step(1'b1, 1'b0, out);
        tap_step(1'b1, 1'b0, out);
        tap_step(1'b0, 1'b0, out);
        tap_step(1'b0, 1'b0, out);
        for (int i = 0; i < 4; i++) begin
            tap_step(i == 3, instruction[i], out);
            captured[i] = out;
        end
        tap_step(1'b1, 1'b0, out);
        tap_step(1'b0, 1'b0, out);
    endtask

    task automatic tap_instruction(logic [3:0] instruction);
        logic [3:0] captured;
        tap_shift_ir(instruction, captured);
        if (captured !== 4'b0001) begin
            fail($sformatf("instruction register captured %b, expected 0001", captured));
        end
    endtask

    task automatic tap_shift_dr(int width, logic [31:0] data_in, output logic [31:0] data_out);
        logic out;
        check(tap_state == RUN_TEST_IDLE, "data shift must start in Run-Test/Idle");
        data_out = '0;
        tap_step(1'b1, 1'b0, out);
        tap_step(1'b0, 1'b0, out);
        tap_step(1'b0, 1'b0, out);
        for (int i = 0; i < width; i++) begin
            tap_step(i == width - 1, data_in[i], out);
            data_out[i] = out;
        end
        tap_step(1'b1, 1'b0, out);
        tap_step(1'b0, 1'b0, out);
    endtask

    // Scans that leave Shift for Pause once after split_after bits, and once more after the
    // last bit when pause_at_end is set. Pause lasts pause_cycles, and the update is taken
    // from Exit2 in the second case.
    task automatic tap_pause(int pause_cycles, logic resume);
        logic out;
        tap_step(1'b0, 1'b0, out);
        repeat (pause_cycles - 1) tap_step(1'b0, 1'b0, out);
        tap_step(1'b1, 1'b0, out);
        tap_step(~resume, 1'b0, out);
    endtask

    task automatic tap_shift_paused(bit instruction_scan, int width, int split_after, int pause_cycles,
                                    bit pause_at_end, logic [31:0] data_in, output logic [31:0] data_out);
        logic out;
        check(tap_state == RUN_TEST_IDLE, "paused scan must start in Run-Test/Idle");
        data_out = '0;
        tap_step(1'b1, 1'b0, out);
        if (instruction_scan) begin
            tap_step(1'b1, 1'b0, out);
        end
        tap_step(1'b0, 1'b0, out);
        tap_step(1'b0, 1'b0, out);
        for (int i = 0; i < width; i++) begin
            tap_step(i == width - 1 || i == split_after - 1, data_in[i], out);
            data_out[i] = out;
            if (i == split_after - 1 && i != width - 1) begin
                tap_pause(pause_cycles, 1'b1);
            end
        end
        if (pause_at_end) begin
            tap_pause(pause_cycles, 1'b0);
        end else begin
            tap_step(1'b1, 1'b0, out);
        end
        tap_step(1'b0, 1'b0, out);
        check(tap_state == RUN_TEST_IDLE, "paused scan did not end in Run-Test/Idle");
    endtask

    // Capture, Exit1 and Update with no Shift between them
    task automatic tap_empty_scan(bit instruction_scan);
        logic out;
        check(tap_state == RUN_TEST_IDLE, "empty scan must start in Run-Test/Idle");
        tap_step(1'b1, 1'b0, out);
        if (instruction_scan) begin
            tap_step(1'b1, 1'b0, out);
        end
        tap_step(1'b0, 1'b0, out);
        tap_step(1'b1, 1'b0, out);
        tap_step(1'b1, 1'b0, out);
        tap_step(1'b0, 1'b0, out);
    endtask

    task automatic expect_idcode(string what);
        logic [31:0] value;
        tap_shift_dr(32, 32'h0, value);
        if (value !== IDCODE_VALUE) begin
            fail($sformatf("%s: IDCODE read %h", what, value));
        end
    endtask

    // BIST THROUGH THE TAP
    longint bist_reference_done = 0;     // cycles to the first capture showing done, first test
    longint bist_reference_running = 0;  // cycles to the last capture showing it running

    task automatic bist_read(output logic [24:0] result);
        logic [31:0] value;
        tap_shift_dr(BIST_BITS, 32'h0, value);
        result = value[24:0];
    endtask

    task automatic bist_request(output logic [24:0] prior_register, output longint start_cycle);
        logic [31:0] value;
        tap_shift_dr(BIST_BITS, 32'h1, value);
        prior_register = value[24:0];
        start_cycle = update_dr_cycle;
    endtask

    // poll until done
    task automatic bist_wait(longint start_cycle, output logic [24:0] result,
                             output longint done_cycles, output longint running_cycles);
        running_cycles = 0;
        for (int poll = 0; poll < BIST_POLLS; poll++) begin
            bist_read(result);
            if (result[7:0] === 8'hFF) begin
                done_cycles = capture_dr_cycle - start_cycle;
                return;
            end
            if (result[7:0] !== 8'h00) begin
                fail($sformatf("BIST done bits %b while the test runs", result[7:0]));
            end
            running_cycles = capture_dr_cycle - start_cycle;
        end
        fatal($sformatf("BIST not done after %0d polls, register %h", BIST_POLLS, result));
    endtask

    // A refused request is answered fast: done returns to its old value with refused set.
    task automatic bist_expect_refusal(logic [24:0] previous, string what);
        logic [24:0] prior_register;
        logic [24:0] result;
        longint start_cycle;
        bist_request(prior_register, start_cycle);
        if (prior_register !== previous) begin
            fail($sformatf("%s: BIST register %h before the request, expected %h", what, prior_register, previous));
        end
        for (int poll = 0; poll < 4; poll++) begin
            bist_read(result);
            if (result[7:0] !== 8'h00) begin
                break;
            end
        end
        if (result !== {1'b1, previous[23:0]}) begin
            fail($sformatf("%s: BIST register %h after a refused start, expected %h", what, result, {1'b1, previous[23:0]}));
        end
    endtask

    task automatic bist_run_for_case();
        logic [24:0] prior_register;
        logic [24:0] result;
        longint start_cycle;
        longint done_cycles;
        longint running_cycles;
        tap_instruction(INSTRUCTION_BIST);
        bist_request(prior_register, start_cycle);
        bist_wait(start_cycle, result, done_cycles, running_cycles);
        if (result !== BIST_ALL_PASSED) begin
            fail($sformatf("BIST before the case: register %h", result));
        end
    endtask

    // POWER-UP
    task automatic power_up();
        wait_cfg_cycles(8);
        @(negedge fabric_clk);
        fabric_rst_n = 1'b1;
        @(negedge cfg_clk);
        cfg_rst_n = 1'b1;
        tap_reset_by_pin();
        wait_cfg_cycles(8);
        fabric_checks = 1'b1;
        ring_checks = 1'b1;
        tap_checks = 1'b1;
        advance_forbidden = 1'b1;
        soc_out_zero_required = 1'b1;
    endtask

    // CASE RUNS
    task automatic load_case(string name, bit with_paths);
        read_case(name, with_paths);
        foreach (load_image[k]) load_image[k] = bitstream[k];
        ring_load(RING_BYTES);
    endtask

    task automatic begin_case();
        bist_run_for_case();
        begin_case_traffic();
    endtask

    task automatic begin_case_traffic();
        case_edge = 0;
        case_mismatches = 0;
        case_change_edges = 0;
        case_changes_seen = 0;
        traffic = TRAFFIC_CASE;
        ring_run();
    endtask

    task automatic start_case(string name, bit with_paths);
        load_case(name, with_paths);
        begin_case();
    endtask

    function automatic void split_list(string text, ref string items [$]);
        int first;
        first = 0;
        items.delete();
        for (int i = 0; i <= text.len(); i++) begin
            if (i == text.len() || text[i] == ",") begin
                items.push_back(text.substr(first, i - 1));
                first = i + 1;
            end
        end
    endfunction

    task automatic finish_case();
        wait_case_edge(case_cycles);
        traffic = TRAFFIC_IDLE;
        $display("case %s: %0d edges compared, %0d mismatches, soc_out changed at %0d of the %0d edges where the model changes",
                 case_name, case_cycles, case_mismatches, case_changes_seen, case_change_edges);
        if (case_changes_seen != case_change_edges) begin
            fail("soc_out failed to change at edges where the model changes");
        end
    endtask

    // readback against bitstream and model
    function automatic logic [ELEMENTS-1:0] compare_readback(int state_edge);
        logic [ELEMENTS-1:0] matched;
        logic [7:0] expected;
        int index;
        int config_errors;
        bit is_status [RING_BYTES];

        foreach (is_status[k]) is_status[k] = 1'b0;
        for (int tile = 0; tile < 8; tile++) begin
            for (int cluster = 0; cluster < 16; cluster++) begin
                index = status_index(tile, cluster);
                is_status[index] = 1'b1;
                expected = state_vectors[state_edge][128 * tile + 8 * cluster +: 8];
                for (int e = 0; e < 8; e++) begin
                    matched[128 * tile + 8 * cluster + e] = readback_image[index][e] === expected[e];
                end
            end
        end

        config_errors = 0;
        foreach (readback_image[k]) begin
            if (!is_status[k] && readback_image[k] !== bitstream[k]) begin
                config_errors++;
                if (config_errors <= 5) begin
                    fail($sformatf("readback byte %0d is %h, loaded %h", k, readback_image[k], bitstream[k]));
                end
            end
        end
        if (config_errors > 0) begin
            fail($sformatf("readback differs from the bitstream in %0d configuration bytes", config_errors));
        end
        return matched;
    endfunction

    task automatic stop_case(output int edges);
        ring_stop();
        edges = case_edge;
        if (edges < 1 || edges >= case_cycles) begin
            fatal($sformatf("case %s stopped at edge %0d, outside its %0d cycles", case_name, edges, case_cycles));
        end
    endtask

    task automatic capture_and_compare(int edges, output logic [ELEMENTS-1:0] matched);
        logic [7:0] status;
        ring_capture();
        ring_readback(status);
        expect_status(status, STOPPED, STOPPED, "READBACK end");
        matched = compare_readback(edges - 1);
        $display("readback after edge %0d: %0d of %0d elements match the model", edges - 1, $countones(matched), ELEMENTS);
    endtask

    // Cases run in the order listed. The random runs also compare every element's state
    // once per case, a third of the way in.
    task automatic run_case_test();
        logic [ELEMENTS-1:0] matched;
        int edges;

        foreach (case_list[i]) begin
            start_case(case_list[i], 1'b0);
            if (test_name == "random") begin
                wait_case_edge(case_cycles / 3);
                stop_case(edges);
                capture_and_compare(edges, matched);
                if (matched !== '1) begin
                    fail($sformatf("captured state differs from the model at %0d elements", ELEMENTS - $countones(matched)));
                end
                ring_run();
            end
            finish_case();
        end
    endtask

    // WORKLOAD
    task automatic run_workload_test();
        logic [ELEMENTS-1:0] first_matched;
        logic [ELEMENTS-1:0] second_matched;
        int first_edges;
        int second_edges;
        int tries;
        int evaluations;
        bit toggling;
        logic [7:0] status;
        longint stop_latency;
        longint predicted;
        real stop_phase;
        real phase_gap;
        realtime send_time;

        // Power is taken over the peak window alone: the case's last run, from its first to its
        // last advancing edge, with every element toggling and every block RAM reading and
        // writing at each edge. The window's bounds are printed in whole ns around those edges.
        pace_loads = 1'b0;
        start_case("workload", 1'b0);
        if (case_cycles < 120) begin
            fatal($sformatf("workload has %0d cycles, too few for two status points", case_cycles));
        end

        // The status points come early, so the peak window after them is long.
        wait_case_edge(case_cycles / 8);
        stop_case(first_edges);
        stop_latency = last_advance_cycle - edges_before(command_time);
        stop_phase = fabric_phase(command_time);
        capture_and_compare(first_edges, first_matched);
        ring_run();

        // An odd distance makes every toggling element differ between the points, so an
        // element that misses a cycle cannot match at both. The edges that a STOP lets
        // through depend on the fabric_clk phase at the cfg_clk edge that takes it, so
        // the second STOP goes out at an edge of the first one's phase.
        wait_case_edge(case_cycles / 4);
        do begin
            @(negedge cfg_clk);
            send_time = $realtime + 2.5;
            phase_gap = fabric_phase(send_time) - stop_phase;
            phase_gap = phase_gap < 0.0 ? -phase_gap : phase_gap;
            phase_gap = phase_gap > fabric_period_ns / 2.0 ? fabric_period_ns - phase_gap : phase_gap;
            predicted = edges_before(send_time) + stop_latency - edge_offset;
        end while (phase_gap > 0.15 || (predicted - first_edges) % 2 == 0);
        ring_in = COMMAND_STOP;
        ring_in_valid = 1'b1;
        command_time = send_time;
        @(negedge cfg_clk);
        ring_in_valid = 1'b0;
        ring_receive_status(status, COMMAND_TIMEOUT, "STOP");
        expect_status(status, STOPPED | REFUSED, STOPPED, "STOP");
        advance_forbidden = 1'b1;
        soc_out_hold_required = 1'b1;
        second_edges = case_edge;

        tries = 0;
        while ((second_edges - first_edges) % 2 == 0 && tries < 4) begin
            ring_run();
            wait_advances(1 + tries);
            stop_case(second_edges);
            tries++;
        end
        if ((second_edges - first_edges) % 2 == 0 || second_edges >= case_cycles) begin
            fatal($sformatf("no stop an odd distance after edge %0d within the workload: %0d", first_edges, second_edges));
        end
        capture_and_compare(second_edges, second_matched);

        evaluations = 0;
        for (int e = 0; e < ELEMENTS; e++) begin
            toggling = 1'b1;
            for (int k = first_edges; k < second_edges; k++) begin
                if (state_vectors[k][e] == state_vectors[k - 1][e]) begin
                    toggling = 1'b0;
                end
            end
            if (toggling && first_matched[e] && second_matched[e]) begin
                evaluations++;
            end
        end
        $display("status points %0d edges apart: %0d elements toggle every edge in the model and match at both",
                 second_edges - first_edges, evaluations);
        $display("FIGURE le_evals_per_cycle %0d", evaluations);
        if ((first_matched & second_matched) !== '1) begin
            fail($sformatf("captured state differs from the model at %0d elements", ELEMENTS - $countones(first_matched & second_matched)));
        end

        ring_run();
        finish_case();
        $display("peak window: %0d advancing edges from %0.3f ns to %0.3f ns",
                 last_advance_cycle - first_advance_cycle + 1, first_advance_time, last_advance_time);
        $display("FIGURE peak_from_ns %0d", longint'($floor(first_advance_time)));
        $display("FIGURE peak_to_ns %0d", longint'($ceil(last_advance_time)));
    endtask

    // SELECT CASES
    // Tile 0 under configurations whose switch selects are s, s ^ 3, s ^ 1 and s ^ 2,
    // each compared with the model at every edge. BIST runs once, ahead of the first.
    task automatic run_selects_test();
        foreach (case_list[i]) begin
            if (i == 0) begin
                start_case(case_list[i], 1'b0);
            end else begin
                load_case(case_list[i], 1'b0);
                begin_case_traffic();
            end
            finish_case();
        end
    endtask

    // LATENCY
    // Latency in advancing edges from the soc_in line to the soc_out line: the smallest
    // d at which every change of the input bit at edge k shows on the output bit at k + d.
    function automatic int measure_latency(int input_bit, int output_bit);
        int changes;
        bit consistent;
        logic input_previous;
        for (int d = 1; d <= 32; d++) begin
            changes = 0;
            consistent = 1'b1;
            for (int k = 1; k + d < case_cycles; k++) begin
                input_previous = soc_in_vectors[k - 1][input_bit];
                if (soc_in_vectors[k][input_bit] != input_previous) begin
                    changes++;
                    if (observed_soc_out[k + d][output_bit] === observed_soc_out[k + d - 1][output_bit]) begin
                        consistent = 1'b0;
                    end
                end
            end
            if (consistent && changes > 0) begin
                return d;
            end
        end
        return -1;
    endfunction

    // Paths in case order: through one element, one more element in the same tile,
    // one more element in another tile, then block RAM paths.
    task automatic run_latency_test();
        int measured [MAX_PATHS];
        int input_bit;
        int output_bit;
        int expected;

        start_case("latency", 1'b1);
        finish_case();
        if (path_count < 3) begin
            fatal($sformatf("latency case has %0d paths, at least 3 needed", path_count));
        end

        for (int p = 0; p < path_count; p++) begin
            input_bit = int'(path_words[p][23:16]);
            output_bit = int'(path_words[p][15:8]);
            expected = int'(path_words[p][7:0]);
            measured[p] = measure_latency(input_bit, output_bit);
            $display("path %0d: soc_in[%0d] to soc_out[%0d] in %0d advancing edges, model %0d",
                     p, input_bit, output_bit, measured[p], expected);
            if (measured[p] != expected) begin
                fail($sformatf("path %0d latency %0d, model %0d", p, measured[p], expected));
            end
        end

        $display("FIGURE tile_hop_cycles %0d", measured[1] - measured[0]);
        $display("FIGURE cross_tile_cycles %0d", measured[2] - measured[0]);
    endtask

    // READBACK
    task automatic run_readback_test();
        logic [ELEMENTS-1:0] matched;
        logic [7:0] status;
        logic [127:0] held_soc_out;
        int edges;
        int advances;
        int differences;

        // held after the load: every bit comes back as loaded, status bits included
        load_case(case_name, 1'b0);
        ring_readback(status);
        expect_status(status, LOADED | HELD | STOPPED, LOADED | HELD, "READBACK while held");
        differences = 0;
        foreach (readback_image[k]) begin
            if (readback_image[k] !== bitstream[k]) begin
                differences++;
            end
        end
        if (differences > 0) begin
            fail($sformatf("readback while held differs from the load in %0d bytes", differences));
        end
        begin_case();

        wait_case_edge(case_cycles / 2);
        stop_case(edges);
        held_soc_out = soc_out;
        advances = advance_count;

        capture_and_compare(edges, matched);
        if (matched !== '1) begin
            fail($sformatf("captured state differs from the model at %0d elements", ELEMENTS - $countones(matched)));
        end
        foreach (readback_image[k]) first_readback[k] = readback_image[k];

        ring_readback(status);
        expect_status(status, STOPPED, STOPPED, "second READBACK end");
        foreach (readback_image[k]) begin
            if (readback_image[k] !== first_readback[k]) begin
                fail($sformatf("second readback byte %0d is %h, first %h", k, readback_image[k], first_readback[k]));
                break;
            end
        end

        if (soc_out !== held_soc_out || advance_count != advances || case_edge != edges) begin
            fail("the fabric moved while stopped for readback");
        end

        ring_run();
        finish_case();
    endtask

    // BLOCK RAM CHECKS THROUGH THE IMAGE
    task automatic bram_fill(int round);
        int reads_before;
        for (int a = 0; a < BRAM_WORDS; a++) begin
            bram_write(a, 8'hFF, round);
        end
        for (int a = 0; a < BRAM_WORDS; a++) begin
            bram_read(a);
        end
        reads_before = bram_reads_checked;
        bram_drain();
        check(bram_reads_checked - reads_before == BRAM_WORDS,
              $sformatf("%0d of %0d block RAM reads were fully checked", bram_reads_checked - reads_before, BRAM_WORDS));
    endtask

    task automatic bram_read_all(string what);
        int reads_before;
        reads_before = bram_reads_checked;
        for (int a = 0; a < BRAM_WORDS; a++) begin
            bram_read(a);
        end
        bram_drain();
        check(bram_reads_checked - reads_before == BRAM_WORDS,
              $sformatf("%s: %0d of %0d block RAM reads were fully checked", what, bram_reads_checked - reads_before, BRAM_WORDS));
    endtask

    // masks, collisions, read after write
    task automatic bram_semantics();
        int reads_before;
        reads_before = bram_reads_checked;

        bram_write(5, 8'h05, 2);
        bram_read(5);
        bram_write(6, 8'h50, 2);
        bram_read(6);
        bram_write(7, 8'hA3, 3);
        bram_read(7);

        script_push(bram_word(1'b1, 1'b1, 7'd9, 7'd9, 8'hFF, low_pattern(9, 4), high_pattern(9, 4)));
        bram_read(9);
        script_push(bram_word(1'b1, 1'b1, 7'd10, 7'd11, 8'hFF, low_pattern(10, 4), high_pattern(10, 4)));
        bram_read(10);
        bram_read(11);
        script_push(bram_word(1'b1, 1'b1, 7'd12, 7'd12, 8'h0F, low_pattern(12, 5), high_pattern(12, 5)));
        bram_read(12);

        bram_drain();
        check(bram_reads_checked - reads_before == 10,
              $sformatf("%0d of 10 block RAM semantic reads were fully checked", bram_reads_checked - reads_before));
    endtask

    task automatic start_bram_image(bit with_fabric_reset);
        build_bram_image();
        if (with_fabric_reset) begin
            // fabric_rst_n in mid-load
            fork
                ring_load(RING_BYTES);
                begin
                    while (load_bytes_sent < 2000) begin
                        @(negedge cfg_clk);
                    end
                    pulse_fabric_reset(10);
                end
            join
            bram_model_reset();
            traffic = TRAFFIC_BRAM;
            ring_run();
        end else begin
            bram_model_reset();
            traffic = TRAFFIC_BRAM;
            ring_load_and_run();
        end
    endtask

    // FABRIC RESET
    // The reset reaches the fabric domain at the third edge after the pin falls, and
    // soc_out_advance falls there, one edge ahead of the reset reaching the user logic.
    task automatic assert_fabric_reset();
        @(negedge fabric_clk);
        #(fabric_period_ns / 4.0);
        fabric_rst_n = 1'b0;
        wait_fabric_cycles(3);
        advance_forbidden = 1'b1;
        wait_fabric_cycles(2);
        soc_out_zero_required = 1'b1;
    endtask

    task automatic release_fabric_reset();
        wait_fabric_cycles(5);
        #(fabric_period_ns / 4.0);
        fabric_rst_n = 1'b1;
        advance_forbidden = 1'b0;
        soc_out_zero_required = 1'b0;
    endtask

    task automatic run_fabric_reset_test();
        int reads_before;

        start_bram_image(1'b1);
        bram_fill(1);
        bram_semantics();

        // fabric_rst_n in mid-traffic
        for (int i = 0; i < 200; i++) begin
            bram_read($urandom_range(BRAM_WORDS - 1));
        end
        wait_advances(60);
        assert_fabric_reset();
        script_clear();
        bram_model_reset();

        // first access after the reset
        bram_read(77);
        bram_read(3);
        for (int a = 0; a < BRAM_WORDS; a++) begin
            bram_read(a);
        end
        reads_before = bram_reads_checked;
        release_fabric_reset();
        bram_drain();
        check(bram_reads_checked - reads_before == BRAM_WORDS + 2,
              $sformatf("%0d of %0d reads after fabric_rst_n were fully checked", bram_reads_checked - reads_before, BRAM_WORDS + 2));
        bram_semantics();

        // The latency case restarts from edge 0 after the reset, because the only
        // RAM word that it reads is rewritten with the same data at its first edges.
        start_case("latency", 1'b0);
        wait_case_edge(case_cycles / 2);
        assert_fabric_reset();
        case_edge = 0;
        case_change_edges = 0;
        case_changes_seen = 0;
        release_fabric_reset();
        finish_case();
    endtask

    // BLOCK RAM ACCESS AT A RELEASE
    // Block RAM 0 reads at every edge (read enable select 6) and block RAM 1 also writes
    // (both enables select 6), so an access made while the spine registers are still in
    // reset shows in their read data. The fabric reads HELD_WORD until it is stopped.
    localparam int HELD_WORD = 37;

    function automatic void build_enabled_image();
        build_bram_image();
        set_spine_select(SEGMENT_A_BASE, field_select(0, 5), 3'd6);
        set_spine_select(SEGMENT_B_BASE, field_select(0, 4), 3'd6);
        set_spine_select(SEGMENT_B_BASE, field_select(0, 5), 3'd6);
        foreach (bram_read_always[b]) begin
            bram_read_always[b] = b < 2;
            bram_write_always[b] = b == 1;
        end
    endfunction

    function automatic void bram_read_held_word();
        for (int i = 0; i < 300; i++) begin
            bram_read(HELD_WORD);
        end
    endfunction

    task automatic expect_held_read_data(logic [127:0] expected, logic [127:0] known, string what);
        wait_advances(2);
        if (((first_advance_soc_out ^ expected) & known) !== '0) begin
            fail($sformatf("%s: soc_out %h after the first advancing edge, expected the read data held across it, %h under %h",
                           what, first_advance_soc_out, expected, known));
        end
    endtask

    // A HOLD byte, with fabric_rst_n asserted 1.2 ns after the cfg_clk edge that takes it.
    // Over the sweep of reset lengths the release reaches the fabric control before, with
    // and after the synchronized hold request. The fabric may run between the two, so
    // advancing edges stay allowed until the answer.
    task automatic hold_under_fabric_reset(int cycles);
        logic [7:0] status;
        if (ring_queue.size() != 0) begin
            fail($sformatf("%0d unexpected ring bytes before HOLD", ring_queue.size()));
            ring_queue.delete();
        end
        @(negedge cfg_clk);
        command_time = $realtime + 2.5;
        ring_in = COMMAND_HOLD;
        ring_in_valid = 1'b1;
        fork
            begin
                @(negedge cfg_clk);
                ring_in = $urandom;
                ring_in_valid = 1'b0;
                ring_receive_status(status, COMMAND_TIMEOUT, "HOLD with fabric_rst_n");
            end
            begin
                #(2.5 + 1.2);
                fabric_rst_n = 1'b0;
                #(cycles * fabric_period_ns);
                fabric_rst_n = 1'b1;
            end
            begin
                #(2.5 + 1.2);
                wait_fabric_cycles(5);
                script_clear();
                bram_model_reset();
            end
        join
        expect_status(status, HELD | STOPPED | REFUSED, HELD, "HOLD with fabric_rst_n");
        advance_forbidden = 1'b1;
        soc_out_zero_required = 1'b1;
    endtask

    task automatic run_bram_hold_release_test();
        logic [127:0] expected;
        logic [127:0] known;

        build_enabled_image();
        bram_model_reset();
        traffic = TRAFFIC_BRAM;
        ring_load_and_run();
        bram_fill(1);

        // release of a hold
        bram_read_held_word();
        wait_advances(40);
        ring_hold();
        script_clear();
        bram_model_reset();
        bram_view(expected, known);
        bram_read_held_word();
        ring_run();
        expect_held_read_data(expected, known, "RUN after HOLD");

        // release of fabric_rst_n
        wait_advances(40);
        assert_fabric_reset();
        script_clear();
        bram_model_reset();
        bram_view(expected, known);
        bram_read_held_word();
        first_advance_cycle = -1;
        release_fabric_reset();
        expect_held_read_data(expected, known, "release of fabric_rst_n");

        // fabric_rst_n ending about when a hold arrives
        for (int cycles = 4; cycles <= 12; cycles++) begin
            wait_advances(40);
            hold_under_fabric_reset(cycles);
            bram_view(expected, known);
            bram_read_held_word();
            ring_run();
            expect_held_read_data(expected, known, $sformatf("RUN after a HOLD met by fabric_rst_n of %0d cycles", cycles));
        end

        bram_drain();
        bram_read_all("after the releases");
        traffic = TRAFFIC_IDLE;
    endtask

    // CFG RESET
    task automatic run_cfg_reset_test();
        logic [7:0] status;

        start_bram_image(1'b0);
        bram_fill(1);
        bram_semantics();

        // cfg_rst_n alone in mid-traffic
        for (int i = 0; i < 400; i++) begin
            bram_read($urandom_range(BRAM_WORDS - 1));
        end
        wait_advances(50);
        pulse_cfg_reset(status);
        script_clear();
        bram_model_reset();
        ring_refused(COMMAND_RUN, "RUN after cfg_rst_n");
        ring_status(status);
        expect_status(status, LOADED | HELD | STOPPED, HELD, "STATUS after cfg_rst_n");

        // cfg_rst_n in mid-load
        build_aggressor_image(6000);
        ring_load(6000);
        pulse_cfg_reset(status);
        ring_refused(COMMAND_RUN, "RUN after cfg_rst_n in mid-load");
        wait_cfg_cycles(40);

        // reload, RAM words kept
        build_bram_image();
        bram_model_reset();
        ring_load_and_run();
        bram_read_all("after cfg_rst_n and reload");
        traffic = TRAFFIC_IDLE;

        stopped_cfg_reset();
    endtask

    // cfg_rst_n while stopped, with fabric_clk slower than cfg_clk so that every fabric
    // cycle shows in the status. The fabric must end held with its clock running. Once an
    // answer shows held, every later one must, and stopped must not come back once clear.
    task automatic stopped_cfg_reset();
        logic [7:0] status;
        real        period_before;
        bit         held_seen;
        bit         running_seen;

        ring_stop();
        period_before = fabric_period_ns;
        fabric_period_ns = SLOW_FABRIC_PERIOD_NS;
        wait_fabric_cycles(2);

        @(negedge cfg_clk);
        #1.1;
        cfg_rst_n = 1'b0;
        ring_in_valid = 1'b0;
        soc_out_hold_required = 1'b0;
        wait_cfg_cycles(6);
        cfg_rst_n = 1'b1;
        ring_queue.delete();

        held_seen = 1'b0;
        running_seen = 1'b0;
        for (int poll = 0; poll < STOPPED_RESET_POLLS; poll++) begin
            ring_status(status);
            expect_status(status, LOADED | BIST_BUSY | REFUSED, 8'h00, "STATUS after cfg_rst_n while stopped");
            if (held_seen && !status[1]) begin
                fail($sformatf("held bit fell at poll %0d after cfg_rst_n while stopped", poll));
            end
            if (running_seen && status[2]) begin
                fail($sformatf("stopped bit came back at poll %0d after cfg_rst_n while stopped", poll));
            end
            held_seen |= status[1];
            running_seen |= ~status[2];
        end
        expect_status(status, HELD | STOPPED, HELD, "last STATUS after cfg_rst_n while stopped");
        check(held_seen && running_seen, "the fabric did not reach held with its clock running after cfg_rst_n while stopped");
        wait_fabric_cycles(2);
        check(soc_out === '0, $sformatf("soc_out is %h with the fabric held after cfg_rst_n", soc_out));

        fabric_period_ns = period_before;
        wait_fabric_cycles(4);
    endtask

    // TAP
    task automatic run_tap_test();
        logic [31:0] value;
        logic [3:0]  captured;
        longint      cycles_before;
        int          advances_before;
        logic [3:0]  other_codes [3];
        real         period_before;

        // The fabric is held and unloaded until the case, so fabric_clk runs slow through the
        // TAP checks and stops low while SCAN_SEL changes test_mode.
        period_before = fabric_period_ns;
        fabric_period_ns = SLOW_FABRIC_PERIOD_NS;

        // IDCODE after trst_n
        tap_reset_by_pin();
        expect_idcode("IDCODE after trst_n");

        tap_shift_ir(INSTRUCTION_BYPASS, captured);
        if (captured !== 4'b0001) begin
            fail($sformatf("instruction register captured %b", captured));
        end
        tap_shift_dr(9, 32'h1B5, value);
        if (value[8:0] !== {8'hB5, 1'b0}) begin
            fail($sformatf("BYPASS returned %b for 110110101", value[8:0]));
        end

        other_codes[0] = 4'b0000;
        other_codes[1] = 4'b0110;
        other_codes[2] = 4'b1010;
        foreach (other_codes[i]) begin
            tap_instruction(other_codes[i]);
            tap_shift_dr(5, 32'h0D, value);
            if (value[4:0] !== 5'b11010) begin
                fail($sformatf("instruction %b does not act as BYPASS: %b", other_codes[i], value[4:0]));
            end
        end

        // SCAN_SEL comes before any load, because test mode opens the ring gates and
        // leaves the configuration shifted.
        fabric_clock_running = 1'b0;
        tap_instruction(INSTRUCTION_SCAN_SEL);
        tap_shift_dr(1, 32'h1, value);
        check(value[0] === 1'b0, "SCAN_SEL did not read 0 after reset");
        tap_shift_dr(1, 32'h0, value);
        check(value[0] === 1'b1, "SCAN_SEL did not read back 1");
        tap_shift_dr(1, 32'h0, value);
        check(value[0] === 1'b0, "SCAN_SEL did not clear");
        fabric_clock_running = 1'b1;

        tap_instruction(INSTRUCTION_IDCODE);
        expect_idcode("IDCODE by instruction");
        tap_instruction(INSTRUCTION_BYPASS);
        tap_reset_by_mode();
        expect_idcode("IDCODE after Test-Logic-Reset by tms");

        // Pause states, and scans with no Shift cycle. Every bit must survive the pause,
        // and an empty instruction scan updates the captured 0001, which is IDCODE.
        tap_shift_paused(1'b1, 4, 2, 3, 1'b0, {28'h0, INSTRUCTION_BYPASS}, value);
        check(value[3:0] === 4'b0001, $sformatf("instruction register captured %b across Pause-IR", value[3:0]));
        tap_shift_dr(9, 32'h0A7, value);
        check(value[8:0] === {8'hA7, 1'b0}, $sformatf("BYPASS after a paused instruction scan returned %b", value[8:0]));
        tap_empty_scan(1'b1);
        expect_idcode("IDCODE after an empty instruction scan");
        tap_shift_paused(1'b0, 32, 13, 4, 1'b1, 32'h0, value);
        check(value === IDCODE_VALUE, $sformatf("IDCODE read across Pause-DR: %h", value));
        tap_empty_scan(1'b0);
        expect_idcode("IDCODE after an empty data scan");
        tap_shift_paused(1'b1, 4, 4, 2, 1'b1, {28'h0, INSTRUCTION_SCAN_SEL}, value);
        check(value[3:0] === 4'b0001, $sformatf("instruction register captured %b before Pause-IR", value[3:0]));
        tap_empty_scan(1'b0);
        tap_shift_dr(1, 32'h0, value);
        check(value[0] === 1'b0, "test_mode set by an empty SCAN_SEL scan");
        tap_instruction(INSTRUCTION_IDCODE);

        // TAP resets in mid-traffic
        fabric_period_ns = period_before;
        start_case(case_name, 1'b0);
        wait_case_edge(case_cycles / 3);
        cycles_before = fabric_cycles;
        advances_before = advance_count;
        tap_reset_by_pin();
        expect_idcode("IDCODE after trst_n in mid-traffic");
        tap_instruction(INSTRUCTION_BYPASS);
        tap_reset_by_mode();
        expect_idcode("IDCODE after Test-Logic-Reset in mid-traffic");
        if (fabric_cycles - cycles_before - longint'(advance_count - advances_before) > 2) begin
            fail("the fabric stopped advancing during a TAP reset");
        end
        finish_case();

        run_test_points();
    endtask

    // BIST
    task automatic run_bist_test();
        logic [24:0] prior_register;
        logic [24:0] result;
        logic [7:0]  status;
        longint      start_cycle;
        longint      done_cycles;
        longint      running_cycles;
        longint      second_done;
        longint      run_answer_cycle;
        longint      release_cycle;
        longint      refused_start;
        longint      poll_cycles;
        bit          busy_seen;
        int          errors_before;
        int          reads_before;

        // first test, never loaded
        tap_instruction(INSTRUCTION_BIST);
        bist_request(prior_register, start_cycle);
        if (prior_register !== '0) begin
            fail($sformatf("BIST register %h after power-up", prior_register));
        end
        busy_seen = 1'b0;
        for (int i = 0; i < 3 && !busy_seen; i++) begin
            ring_status(status);
            expect_status(status, LOADED | HELD | REFUSED, HELD, "STATUS during BIST");
            busy_seen = status[3];
            wait_cfg_cycles(5);
        end
        check(busy_seen, "bist_busy never read 1 during the test");
        bist_wait(start_cycle, result, done_cycles, running_cycles);
        if (result !== BIST_ALL_PASSED) begin
            fail($sformatf("first BIST: register %h", result));
        end
        bist_reference_done = done_cycles;
        bist_reference_running = running_cycles;

        // results kept across a TAP reset after the test
        tap_reset_by_pin();
        tap_instruction(INSTRUCTION_BIST);
        bist_read(result);
        if (result !== BIST_ALL_PASSED) begin
            fail($sformatf("BIST register %h after trst_n with the test done", result));
        end

        // The second test polls 14 tck later, and the smaller bound is reported.
        bist_request(prior_register, start_cycle);
        if (prior_register !== BIST_ALL_PASSED) begin
            fail($sformatf("BIST register %h before the second start", prior_register));
        end
        repeat (14) @(posedge tck);
        bist_wait(start_cycle, result, second_done, running_cycles);
        if (result !== BIST_ALL_PASSED) begin
            fail($sformatf("second BIST: register %h", result));
        end
        if (second_done < done_cycles) begin
            done_cycles = second_done;
        end
        $display("FIGURE bist_cycles %0d", done_cycles);
        $display("bist_cycles is an upper bound: fabric_clk cycles from Update-DR to the first capture with done");
        poll_cycles = longint'(30 * 20.0 / fabric_period_ns);

        wait_cfg_cycles(6);
        ring_status(status);
        expect_status(status, BIST_BUSY | BIST_DONE | BIST_PASS, BIST_DONE | BIST_PASS, "STATUS after BIST");

        // start after cfg_rst_n
        pulse_cfg_reset(status);
        bist_request(prior_register, start_cycle);
        bist_read(result);
        if (result[7:0] !== 8'h00) begin
            fail($sformatf("done bits %b right after an accepted start", result[7:0]));
        end

        // second start refused
        bist_request(prior_register, refused_start);
        bist_wait(start_cycle, result, second_done, running_cycles);
        if (result !== {1'b1, BIST_ALL_PASSED[23:0]}) begin
            fail($sformatf("BIST with a refused second start: register %h", result));
        end
        if (second_done < bist_reference_running - SYNC_MARGIN || second_done > bist_reference_done + poll_cycles + SYNC_MARGIN) begin
            fail($sformatf("BIST with a refused second start took %0d cycles, first test %0d", second_done, bist_reference_done));
        end

        // TAP resets in mid-test
        bist_request(prior_register, start_cycle);
        bist_read(result);
        if (result[7:0] !== 8'h00) begin
            fail("done bits set right after an accepted start");
        end
        tap_reset_by_pin();
        expect_idcode("IDCODE after trst_n in mid-test");
        tap_instruction(INSTRUCTION_BIST);
        tap_reset_by_mode();
        tap_instruction(INSTRUCTION_BIST);
        bist_wait(start_cycle, result, second_done, running_cycles);
        if (result !== BIST_ALL_PASSED) begin
            fail($sformatf("BIST across TAP resets: register %h", result));
        end
        if (second_done > bist_reference_done + poll_cycles + SYNC_MARGIN) begin
            fail($sformatf("BIST across TAP resets took %0d cycles, first test %0d", second_done, bist_reference_done));
        end

        // RUN during BIST
        build_bram_image();
        ring_load(RING_BYTES);
        bram_model_reset();
        traffic = TRAFFIC_BRAM;
        bist_request(prior_register, start_cycle);
        bist_read(result);
        if (result[7:0] !== 8'h00) begin
            fail("done bits set right after an accepted start");
        end
        fork
            begin
                ring_run();
                run_answer_cycle = fabric_cycles;
            end
            bist_wait(start_cycle, result, second_done, running_cycles);
        join
        release_cycle = first_advance_cycle;
        if (result !== BIST_ALL_PASSED) begin
            fail($sformatf("BIST under a RUN: register %h", result));
        end
        if (run_answer_cycle - start_cycle < bist_reference_running - SYNC_MARGIN) begin
            fail($sformatf("RUN answered %0d cycles after the BIST start, the test takes over %0d",
                           run_answer_cycle - start_cycle, bist_reference_running));
        end
        if (release_cycle < 0 || release_cycle - start_cycle < bist_reference_running - SYNC_MARGIN) begin
            fail($sformatf("fabric released %0d cycles after the BIST start, the test takes over %0d",
                           release_cycle - start_cycle, bist_reference_running));
        end

        // BIST leaves every word zero
        bram_model_zero();
        bram_read_all("after BIST");

        // refused starts keep user data
        bram_fill(2);
        bist_expect_refusal(BIST_ALL_PASSED, "BIST start while running");
        bram_read_all("after a refused BIST start");
        ring_stop();
        bist_expect_refusal({1'b1, BIST_ALL_PASSED[23:0]}, "BIST start while stopped without hold");
        ring_run();
        bram_read_all("after a refused BIST start while stopped");

        // A test started from a fabric reset, as after power-up, and ended by a second
        // fabric_rst_n before it reaches a block RAM, keeps user data. The pin falls ahead
        // of the second edge after acceptance, as where its timing is unknown, and then
        // ahead of the third, the latest that still leaves every word.
        for (int before_edge = 2; before_edge <= 3; before_edge++) begin
            ring_hold();
            pulse_fabric_reset(5);
            wait_fabric_cycles(4);
            bist_reset_after_start(before_edge);
            bist_read(result);
            if (result !== '0) begin
                fail($sformatf("BIST register %h after fabric_rst_n ahead of edge %0d of the test, expected all clear",
                               result, before_edge));
            end
            ring_status(status);
            expect_status(status, HELD | BIST_BUSY | BIST_DONE | BIST_PASS, HELD,
                          $sformatf("STATUS after fabric_rst_n ahead of edge %0d of the test", before_edge));
            bram_model_reset();
            ring_run();
            errors_before = error_count;
            reads_before = bram_reads_checked;
            bram_read_all($sformatf("after a BIST ended by fabric_rst_n ahead of edge %0d", before_edge));
            check(error_count == errors_before,
                  $sformatf("block RAM words changed by a BIST ended by fabric_rst_n ahead of edge %0d after acceptance",
                            before_edge));
            $display("BIST ended by fabric_rst_n ahead of edge %0d after acceptance: %0d block RAM words compared, %0d errors",
                     before_edge, bram_reads_checked - reads_before, error_count - errors_before);
        end
        traffic = TRAFFIC_IDLE;
    endtask

    // fabric_clk runs slower than a STATUS round trip, and each poll starts at a falling edge
    // and ends before the next rising one, so the first poll that shows bist_busy follows the
    // accepting edge. fabric_rst_n then falls half a period ahead of edge before_edge after
    // acceptance, so no synchronizer setup window is met.
    task automatic bist_reset_after_start(int before_edge);
        logic [24:0] prior_register;
        logic [7:0]  status;
        longint      start_cycle;
        longint      poll_edge;
        real         period_before;
        bit          busy_seen;

        period_before = fabric_period_ns;
        fabric_period_ns = ACCEPT_FABRIC_PERIOD_NS;
        wait_fabric_cycles(2);
        bist_request(prior_register, start_cycle);

        busy_seen = 1'b0;
        poll_edge = 0;
        for (int poll = 0; poll < ACCEPT_POLLS && !busy_seen; poll++) begin
            @(negedge fabric_clk);
            poll_edge = fabric_cycles;
            ring_status(status);
            if (fabric_cycles != poll_edge) begin
                fatal("a STATUS poll spans a fabric_clk edge, so the accepting edge is unknown");
            end
            busy_seen = status[3];
            if (busy_seen && poll == 0) begin
                fatal("bist_busy already set at the first poll after the start, so the accepting edge is unknown");
            end
        end
        if (!busy_seen) begin
            fatal($sformatf("bist_busy not seen %0d fabric_clk cycles after a start with the fabric held", ACCEPT_POLLS));
        end

        repeat (before_edge - 1) @(negedge fabric_clk);
        fabric_rst_n = 1'b0;
        wait_fabric_cycles(4);
        fabric_rst_n = 1'b1;
        fabric_period_ns = period_before;
        wait_fabric_cycles(8);
    endtask

    // BIST START WITH TCK PARKED
    // After power-up the controller holds the fabric. The start's scan ends with the rising
    // edge that leaves Update-DR, and tck then stays low while STATUS is polled.
    task automatic run_bist_start_idle_tck_test();
        logic [24:0] prior_register;
        logic [24:0] result;
        logic [7:0]  status;
        longint      start_cycle;
        longint      limit;
        bit          busy_seen;
        logic        out;

        tap_instruction(INSTRUCTION_BIST);
        bist_request(prior_register, start_cycle);
        park_tck();

        limit = start_cycle + 3000 + SYNC_MARGIN;
        busy_seen = 1'b0;
        status = '0;
        while (!status[4] && fabric_cycles < limit) begin
            ring_status(status);
            expect_status(status, LOADED | HELD | REFUSED, HELD, "STATUS with tck parked");
            busy_seen |= status[3];
        end
        check(busy_seen, "bist_busy never read 1 after a start with tck parked in Run-Test/Idle");
        check(status[4], $sformatf("bist_done not read 1 within %0d fabric_clk cycles of a start with tck parked",
                                   3000 + SYNC_MARGIN));
        expect_status(status, BIST_BUSY | BIST_DONE | BIST_PASS, BIST_DONE | BIST_PASS, "STATUS at the end of a test with tck parked");

        resume_tck();
        repeat (8) tap_step(1'b0, 1'b0, out);
        bist_read(result);
        if (result !== BIST_ALL_PASSED) begin
            fail($sformatf("BIST register %h after a test started with tck parked", result));
        end
    endtask

    // BIST AND FABRIC RESET
    // tck may stop while the start request is still high in its domain. A fabric_rst_n
    // must end a test for good and never turn that request into a new test. A parked start
    // gets one more rising edge in Run-Test/Idle, so these cases do not rest on the start
    // taking effect at the edge that leaves Update-DR, which the parked-tck test covers.
    localparam int CUT_CYCLES = 400;    // into the test, between M1 and M4
    localparam int BUSY_POLLS = 40;

    logic [31:0] bram_fill_view [SEEN_BRAMS][BRAM_WORDS];

    function automatic void bram_save_fill();
        foreach (bram_fill_view[b, a]) begin
            bram_fill_view[b][a] = bram_half(b, bram_memory[b][a]);
        end
    endfunction

    task automatic bist_start_parked();
        logic [24:0] prior_register;
        longint      start_cycle;
        logic        out;
        bist_request(prior_register, start_cycle);
        tap_step(1'b0, 1'b0, out);
        park_tck();
    endtask

    task automatic wait_bist_busy(string what);
        logic [7:0] status;
        for (int poll = 0; poll < BUSY_POLLS; poll++) begin
            ring_status(status);
            if (status[3]) begin
                return;
            end
        end
        fatal($sformatf("%s: bist_busy not seen in %0d polls after the start", what, BUSY_POLLS));
    endtask

    // STATUS bits lag by up to 3 cfg_clk cycles, so polling starts 4 cycles after the reset.
    task automatic bist_expect_no_test(string what);
        logic [7:0] status;
        longint     limit;
        wait_cfg_cycles(4);
        limit = fabric_cycles + 3000 + SYNC_MARGIN;
        while (fabric_cycles < limit) begin
            ring_status(status);
            if ((status & (BIST_BUSY | BIST_DONE)) != 8'h00) begin
                fail($sformatf("%s: STATUS %b shows a test after fabric_rst_n", what, status));
                return;
            end
        end
    endtask

    // tck runs long enough for the TAP to take the answer before the capture.
    task automatic bist_expect_cleared(string what);
        logic [24:0] result;
        logic        out;
        resume_tck();
        repeat (8) tap_step(1'b0, 1'b0, out);
        bist_read(result);
        if (result !== '0) begin
            fail($sformatf("%s: BIST register %h after fabric_rst_n, expected all clear", what, result));
        end
    endtask

    // Every word must read as its fill or as March data (all zeros or all ones, up to M5),
    // and some word must not be zero, since a whole test leaves every word zero.
    task automatic bist_expect_cut_words(string what);
        logic [31:0] word;
        int          kept;
        int          ones;
        int          zeros;
        int          others;

        bram_model_unknown();
        foreach (bram_shown[b, a]) begin
            bram_shown[b][a] = 1'b0;
        end
        bram_model_reset();
        ring_run();
        for (int a = 0; a < BRAM_WORDS; a++) begin
            bram_read(a);
        end
        bram_drain();

        kept = 0;
        ones = 0;
        zeros = 0;
        others = 0;
        foreach (bram_shown_word[b, a]) begin
            word = bram_shown_word[b][a];
            if (!bram_shown[b][a]) begin
                others++;
            end else if (word === bram_fill_view[b][a]) begin
                kept++;
            end else if (word === '1) begin
                ones++;
            end else if (word === '0) begin
                zeros++;
            end else begin
                others++;
            end
        end
        $display("%s: %0d words kept, %0d all ones, %0d all zeros, %0d other", what, kept, ones, zeros, others);
        if (others > 0) begin
            fail($sformatf("%s: %0d words read as neither their fill nor March data", what, others));
        end
        if (kept + ones == 0) begin
            fail($sformatf("%s: every word reads zero, as after a whole test", what));
        end
    endtask

    task automatic run_bist_reset_restart_test();
        logic [24:0] prior_register;
        logic [24:0] result;
        longint      start_cycle;
        longint      done_cycles;
        longint      running_cycles;

        start_bram_image(1'b0);
        tap_instruction(INSTRUCTION_BIST);

        // tck parked, fabric_rst_n well into the test
        bram_fill(1);
        bram_save_fill();
        ring_hold();
        bist_start_parked();
        wait_bist_busy("fabric_rst_n in mid-test, tck parked");
        wait_fabric_cycles(CUT_CYCLES);
        pulse_fabric_reset(8);
        bist_expect_no_test("fabric_rst_n in mid-test, tck parked");
        bist_expect_cleared("fabric_rst_n in mid-test, tck parked");
        bist_expect_cut_words("fabric_rst_n in mid-test, tck parked");

        // tck running, fabric_rst_n as soon as STATUS shows the test
        bram_fill(2);
        bram_save_fill();
        ring_hold();
        bist_request(prior_register, start_cycle);
        wait_bist_busy("fabric_rst_n at bist_busy");
        pulse_fabric_reset(8);
        bist_expect_no_test("fabric_rst_n at bist_busy");
        bist_expect_cleared("fabric_rst_n at bist_busy");
        bist_expect_cut_words("fabric_rst_n at bist_busy");

        // a refused start with tck parked, then HOLD and fabric_rst_n
        bram_fill(3);
        bist_start_parked();
        wait_fabric_cycles(200);
        ring_hold();
        pulse_fabric_reset(8);
        bist_expect_no_test("fabric_rst_n after a refused start");
        bist_expect_cleared("fabric_rst_n after a refused start");
        bram_model_reset();
        ring_run();
        bram_read_all("after a refused start and fabric_rst_n");

        // a start made during fabric_rst_n is answered after it
        ring_hold();
        @(negedge fabric_clk);
        #(fabric_period_ns / 4.0);
        fabric_rst_n = 1'b0;
        bist_request(prior_register, start_cycle);
        repeat (4) @(posedge tck);
        @(negedge fabric_clk);
        #(fabric_period_ns / 4.0);
        fabric_rst_n = 1'b1;
        bist_wait(start_cycle, result, done_cycles, running_cycles);
        if (result !== BIST_ALL_PASSED) begin
            fail($sformatf("BIST register %h after a start made during fabric_rst_n", result));
        end
        bram_model_zero();
        bram_model_reset();
        ring_run();
        bram_read_all("after a test started during fabric_rst_n");
        traffic = TRAFFIC_IDLE;
    endtask

    // REFUSED START CAPTURE
    // A refusal must show in a single capture, with the results of the test before it. The
    // capture comes 3 to REFUSAL_DELAYS + 2 tck edges after the one leaving Update-DR, so one
    // capture lands in the cycle after the TAP has seen the acknowledge.
    localparam int REFUSAL_DELAYS = 10;

    task automatic run_bist_refused_capture_test();
        logic [24:0] prior_register;
        logic [24:0] result;
        logic [24:0] expected_prior;
        logic [24:0] refusal;
        longint      start_cycle;
        int          in_flight;
        int          answered;
        logic        out;

        bist_run_for_case();
        start_bram_image(1'b0);

        refusal = {1'b1, BIST_ALL_PASSED[23:0]};
        expected_prior = BIST_ALL_PASSED;
        in_flight = 0;
        answered = 0;
        for (int delay = 0; delay < REFUSAL_DELAYS; delay++) begin
            bist_request(prior_register, start_cycle);
            if (prior_register !== expected_prior) begin
                fail($sformatf("BIST register %h before a refused start, expected %h", prior_register, expected_prior));
            end
            repeat (delay) tap_step(1'b0, 1'b0, out);
            bist_read(result);
            if (result === '0) begin
                in_flight++;
            end else if (result === refusal) begin
                answered++;
            end else begin
                fail($sformatf("refused start captured %0d tck edges after leaving Update-DR: register %h, expected 0 in flight or %h",
                               delay + 3, result, refusal));
            end

            for (int poll = 0; poll < 4 && result !== refusal; poll++) begin
                bist_read(result);
            end
            if (result !== refusal) begin
                fail($sformatf("BIST register %h after a refused start, expected %h", result, refusal));
            end
            expected_prior = refusal;
        end
        $display("refused starts: %0d captures in flight, %0d answered", in_flight, answered);
        check(in_flight > 0 && answered > 0, "the captures after refused starts did not span the answer");
        traffic = TRAFFIC_IDLE;
    endtask

    // TEST MODE AND BIST FAILURES
    // With fabric_clk stopped, the fabric domain answers STOP and HOLD only if test_mode
    // feeds it from cfg_clk. The SRAM model plants a stuck read data bit in the macros that
    // +stuck_sram names, and BIST must fail exactly those.
    function automatic logic [7:0] planted_macros();
        string names;
        logic [7:0] macros;
        macros = '0;
        if ($value$plusargs("stuck_sram=%s", names)) begin
            for (int i = 0; i + 2 < names.len(); i++) begin
                if (names[i] == "[" && names[i + 2] == "]" && names[i + 1] >= "0" && names[i + 1] <= "7") begin
                    macros[names[i + 1] - "0"] = 1'b1;
                end
            end
        end
        return macros;
    endfunction

    task automatic run_fault_test();
        logic [31:0] value;
        logic [24:0] prior_register;
        logic [24:0] result;
        logic [24:0] expected;
        logic [7:0]  status;
        logic [7:0]  failing;
        longint      start_cycle;
        longint      done_cycles;
        longint      running_cycles;
        int          advances_before;

        // test mode with fabric_clk stopped
        ring_status(status);
        expect_status(status, LOADED | HELD | STOPPED, HELD, "STATUS before test mode");
        fabric_clock_running = 1'b0;
        wait_cfg_cycles(2);
        advances_before = advance_count;
        tap_instruction(INSTRUCTION_SCAN_SEL);
        tap_shift_dr(1, 32'h1, value);
        ring_command(COMMAND_STOP, status, "STOP in test mode");
        expect_status(status, HELD | STOPPED | REFUSED, HELD | STOPPED, "STOP in test mode");
        ring_command(COMMAND_HOLD, status, "HOLD in test mode");
        expect_status(status, HELD | STOPPED | REFUSED, HELD, "HOLD in test mode");
        check(soc_out_advance === 1'b0 && soc_out === '0, "soc_out_advance or soc_out set while held in test mode");
        tap_shift_dr(1, 32'h0, value);
        check(value[0] === 1'b1, "SCAN_SEL did not read back 1");
        wait_cfg_cycles(4);
        fabric_clock_running = 1'b1;
        wait_fabric_cycles(8);
        check(advance_count == advances_before, "the fabric advanced while held in test mode");

        // fabric_clk again
        tap_shift_dr(1, 32'h0, value);
        check(value[0] === 1'b0, "SCAN_SEL did not clear");
        ring_command(COMMAND_STOP, status, "STOP after test mode");
        expect_status(status, HELD | STOPPED | REFUSED, HELD | STOPPED, "STOP after test mode");
        ring_command(COMMAND_HOLD, status, "HOLD after test mode");
        expect_status(status, HELD | STOPPED | REFUSED, HELD, "HOLD after test mode");

        // BIST with planted faults
        failing = planted_macros();
        tap_instruction(INSTRUCTION_BIST);
        bist_request(prior_register, start_cycle);
        bist_wait(start_cycle, result, done_cycles, running_cycles);
        expected = {1'b0, failing, ~failing, 8'hFF};
        $display("BIST with stuck bits planted in macros %b: register %h, expected %h", failing, result, expected);
        if (result !== expected) begin
            fail($sformatf("BIST register %h, expected %h", result, expected));
        end
        wait_cfg_cycles(6);
        ring_status(status);
        expect_status(status, BIST_BUSY | BIST_DONE | BIST_PASS, BIST_DONE | (failing == '0 ? BIST_PASS : 8'h00), "STATUS after BIST");
    endtask

    // BLOCK RAM TEST POINTS
    // In test mode every flop runs on cfg_clk, so a session stops fabric_clk low, sets
    // test_mode through SCAN_SEL and pulses cfg_clk one edge at a time. Each pulse also
    // shifts the configuration ring by one position, since the ring gates are open, so the
    // image is built from what each select must hold after a given number of pulses. Block
    // RAMs 0 to 3 reach soc_out through the spine alone. Block RAMs 4 to 7 reach it through
    // a route in a tile of their column, which carries the read data taken into the spine's
    // down-link registers at the last pulse once test mode is left and fabric_clk runs.
    // The loops below are kept rolled: unrolled around the functions that they call, they
    // made the simulator's C++ too large to compile.
    localparam int TEST_PULSES  = 2;
    localparam int ROUTE_EDGES  = 4;       // tile down-link, element, up-link, SoC output
    localparam int CLUSTER_BITS = 296;
    localparam int SWITCH_BASE  = 16 * CLUSTER_BITS;

    typedef enum int {
        POINTS_EVEN_TILES,
        POINTS_ODD_TILES,
        POINTS_SPINE,
        POINTS_RAM_0_1
    } points_session_t;

    typedef enum int {
        SEEN_NONE,
        SEEN_ZERO,                         // collision zeros
        SEEN_FUNCTIONAL,                   // functional read data
        SEEN_ENTRY,                        // state of the last functional edge
        SEEN_TEST                          // state of a test edge
    } seen_t;

    // IMAGE BY PULSE
    logic [7:0] plan_bytes [RING_BYTES];   // by ring position
    logic [7:0] plan_claimed [RING_BYTES];

    function automatic void plan_clear();
        /*verilator unroll_disable*/
        foreach (plan_bytes[k]) begin
            plan_bytes[k] = 8'h00;
            plan_claimed[k] = 8'h00;
        end
    endfunction

    function automatic void plan_bit(int ring_bit, int pulses, logic value, string what);
        int source;
        source = ring_bit - 8 * pulses;
        if (source < 0) begin
            fail($sformatf("test point image: %s needs ring bit %0d after %0d pulses, before the first loaded bit", what, ring_bit, pulses));
            return;
        end
        if (plan_claimed[source / 8][source % 8] && plan_bytes[source / 8][source % 8] !== value) begin
            fail($sformatf("test point image: %s needs ring bit %0d after %0d pulses, which another part sets the other way", what, ring_bit, pulses));
            return;
        end
        plan_bytes[source / 8][source % 8] = value;
        plan_claimed[source / 8][source % 8] = 1'b1;
    endfunction

    function automatic int segment_base(int row);
        return row == 0 ? SEGMENT_A_BASE : SEGMENT_B_BASE;
    endfunction

    function automatic int down_link_select(int column, int link);
        return 70 * (3 - column) + link;
    endfunction

    function automatic void plan_select(int row, int select, int pulses, logic [2:0] value, string what);
        /*verilator unroll_disable*/
        for (int i = 0; i < 3; i++) begin
            plan_bit(8 * segment_base(row) + 3 * select + i, pulses, value[i], what);
        end
    endfunction

    function automatic logic [2:0] image_select(int row, int select, int pulses, output bit known);
        logic [2:0] value;
        int source;
        value = '0;
        known = 1'b1;
        /*verilator unroll_disable*/
        for (int i = 0; i < 3; i++) begin
            source = 8 * segment_base(row) + 3 * select + i - 8 * pulses;
            if (source < 0) begin
                known = 1'b0;
            end else begin
                value[i] = plan_bytes[source / 8][source % 8];
            end
        end
        return value;
    endfunction

    function automatic void plan_tile_bit(int tile, int tile_bit, int pulses, logic value, string what);
        plan_bit(8 * tile_base(tile) + tile_bit, pulses, value, what);
    endfunction

    function automatic void plan_switch(int tile, int switch_index, int output_index, int pulses, int input_index);
        /*verilator unroll_disable*/
        for (int b = 0; b < 2; b++) begin
            plan_tile_bit(tile, SWITCH_BASE + 8 * switch_index + 2 * output_index + b, pulses, input_index[b], "a route switch");
        end
    endfunction

    // LUT output = first input, the other three inputs on constant 0
    function automatic void plan_follower(int tile, int cluster, int element, int pulses, int network_input);
        logic value;
        /*verilator unroll_disable*/
        for (int f = 0; f < 36; f++) begin
            if (f < 2 || f >= 16) begin
                value = f == 1 || f >= 21 || (f >= 16 && network_input[f - 16]);
                plan_tile_bit(tile, CLUSTER_BITS * cluster + 8 * f + element, pulses, value, "a route element");
            end
        end
    endfunction

    // TILE ROUTES
    // Up-link 3n + o (below 32) leaves from element n div 2 of cluster n mod 2 of quad
    // route_quad(n, o), so each quad has 8 of them. The quad's slots take g = 7 down to 0:
    // down-link p = 4g + q, or p + 32, enters at down level 2 element p and reaches cluster
    // input 2g (g < 6) or 2g - 11 of down level 1.
    int route_link [8][32];                // down-link carried to up_link[j]
    bit route_active [8];

    function automatic int route_quad(int n, int o);
        if (n < 10) begin
            return (n + o) % 4;
        end
        return o == 0 ? 0 : 3;
    endfunction

    function automatic void plan_route(int tile, int pulses, bit upper);
        int slots [4];
        int slot_n [4][8];
        int slot_o [4][8];
        int quad;
        int n;
        int o;
        int g;
        int p;
        int network_input;

        /*verilator unroll_disable*/
        foreach (slots[q]) slots[q] = 0;
        /*verilator unroll_disable*/
        for (int up_n = 0; up_n <= 10; up_n++) begin
            /*verilator unroll_disable*/
            for (int up_o = 0; up_o < 3; up_o++) begin
                if (3 * up_n + up_o < 32) begin
                    quad = route_quad(up_n, up_o);
                    if (slots[quad] < 8) begin
                        slot_n[quad][slots[quad]] = up_n;
                        slot_o[quad][slots[quad]] = up_o;
                    end
                    slots[quad]++;
                end
            end
        end
        /*verilator unroll_disable*/
        foreach (slots[q]) begin
            if (slots[q] != 8) begin
                fail($sformatf("route: quad %0d has %0d up-link slots, 8 expected", q, slots[q]));
                return;
            end
        end

        route_active[tile] = 1'b1;
        /*verilator unroll_disable*/
        for (int q = 0; q < 4; q++) begin
            /*verilator unroll_disable*/
            for (int r = 0; r < 8; r++) begin
                n = slot_n[q][r];
                o = slot_o[q][r];
                g = 7 - r;
                p = 4 * g + q;
                network_input = g < 6 ? 2 * g : 2 * g - 11;
                route_link[tile][3 * n + o] = p + 32 * upper;
                plan_switch(tile, 48 + p, g < 6 ? 0 : 1, pulses, 2 + upper);
                plan_switch(tile, 80 + 12 * q + network_input, n % 2, pulses, g < 6 ? 0 : 1);
                plan_follower(tile, 4 * q + n % 2, n / 2, pulses, network_input);
                plan_switch(tile, 8 * q + n / 2, n % 2, pulses, n % 2);
                plan_switch(tile, 32 + n, o, pulses, q);
            end
        end
    endfunction

    // Tile t shows 32 bits of a block RAM's read data, its upper or lower half, on soc_out:
    // the spine takes them into its down-link registers at the last pulse, and the route and
    // the SoC output selects hold once the pulses end.
    function automatic void plan_tile_view(int tile, int ram, bit upper);
        int column;
        int row;
        column = tile % 4;
        row = tile / 4;
        plan_route(tile, TEST_PULSES, upper);
        /*verilator unroll_disable*/
        for (int p = 0; p < 32; p++) begin
            plan_select(row, down_link_select(column, p + 32 * upper), TEST_PULSES - 1,
                        ram == 2 * column ? 3'd3 : 3'd4, "a route's down-link select");
        end
        /*verilator unroll_disable*/
        for (int j = 0; j < 32; j++) begin
            plan_select(row, soc_out_select(column == 2 ? j : 32 + j), TEST_PULSES, 3'd6, "a route's SoC output select");
        end
    endfunction

    // SPINE SELECTS
    // Write data from si[127:64], and mask, addresses and enables from si[63:0]. A block RAM
    // that must act alone takes its enables from si[127:64] (bits 80 and 81) instead.
    function automatic void plan_fields(int ram, int pulses, bit upper_enables);
        logic [2:0] enables;
        enables = upper_enables ? 3'd5 : 3'd4;
        plan_select(ram % 2, field_select(ram / 2, 0), pulses, 3'd5, "a block RAM field");
        /*verilator unroll_disable*/
        for (int field = 1; field < 4; field++) begin
            plan_select(ram % 2, field_select(ram / 2, field), pulses, 3'd4, "a block RAM field");
        end
        plan_select(ram % 2, field_select(ram / 2, 4), pulses, enables, "a block RAM field");
        plan_select(ram % 2, field_select(ram / 2, 5), pulses, enables, "a block RAM field");
    endfunction

    function automatic void plan_spine_view(int half, logic [2:0] select, int pulses);
        /*verilator unroll_disable*/
        for (int j = 0; j < 64; j++) begin
            plan_select(half, soc_out_select(j), pulses, select, "a SoC output select");
        end
    endfunction

    // SESSIONS
    // Each session sees 128 read-data bits. The tile sessions see block RAMs 4 and 6, or 5
    // and 7, half through each row. Down-link selects 0 to 5 of column 2 sit just after the
    // fields of column 3 in the ring, so the tile beside a used block RAM of column 3 takes
    // its upper half. Select 7 (all ones) survives a shift, so the spine session shows block
    // RAMs 2 and 3 at both pulses, but block RAMs 0 and 1 are shown at the first pulse only.
    // The session before one that shows a block RAM at the first pulse sets that block RAM's
    // fields for its own second pulse, so that the low byte shows an observation kept
    // through functional use.
    function automatic void plan_session(points_session_t session);
        plan_clear();
        /*verilator unroll_disable*/
        foreach (route_active[t]) route_active[t] = 1'b0;
        case (session)
            POINTS_EVEN_TILES: begin
                plan_fields(4, 0, 1'b0);
                plan_fields(6, 0, 1'b0);
                plan_tile_view(2, 4, 1'b1);
                plan_tile_view(6, 4, 1'b0);
                plan_tile_view(3, 6, 1'b0);
                plan_tile_view(7, 6, 1'b1);
            end
            POINTS_ODD_TILES: begin
                plan_fields(5, 0, 1'b0);
                plan_fields(7, 0, 1'b0);
                plan_fields(2, 1, 1'b0);
                plan_fields(3, 1, 1'b0);
                plan_tile_view(2, 5, 1'b0);
                plan_tile_view(6, 5, 1'b1);
                plan_tile_view(3, 7, 1'b0);
                plan_tile_view(7, 7, 1'b1);
            end
            POINTS_SPINE: begin
                plan_fields(2, 0, 1'b0);
                plan_fields(3, 0, 1'b1);
                plan_fields(0, 1, 1'b0);
                plan_fields(1, 1, 1'b0);
                /*verilator unroll_disable*/
                for (int pulses = 0; pulses < TEST_PULSES; pulses++) begin
                    plan_spine_view(0, 3'd7, pulses);
                    plan_spine_view(1, 3'd7, pulses);
                end
            end
            default: begin
                plan_fields(0, 0, 1'b0);
                plan_fields(1, 0, 1'b0);
                plan_spine_view(0, 3'd5, 0);
                plan_spine_view(1, 3'd4, 0);
            end
        endcase
    endfunction

    // TEST POINT MODEL
    // Values with a mask of the bits that the bench knows.
    logic [63:0]  tp_control [8];
    logic [63:0]  tp_control_known [8];
    logic [7:0]   tp_observe [8];
    logic [7:0]   tp_observe_known [8] = '{default: 8'h00};
    logic         tp_collision [8];
    bit           tp_collision_known [8];
    logic [63:0]  tp_written [8];                      // the last word written in every byte
    logic [6:0]   tp_written_address [8];
    bit           tp_written_known [8];
    logic [63:0]  tp_memory_read [8];
    bit           tp_memory_read_known [8];
    logic [127:0] tp_soc_register;
    bit           tp_soc_known;
    int           tp_pulses;                           // since the load

    // {write enable, read enable, write address, read address, write data, byte mask}
    function automatic void tp_pins(int ram, logic [127:0] word, int pulses,
                                    output logic [87:0] value, output logic [87:0] known);
        logic [2:0]  select;
        bit          select_known;
        logic [63:0] group;
        bit          group_known;
        value = '0;
        known = '0;
        /*verilator unroll_disable*/
        for (int field = 0; field < 6; field++) begin
            select = image_select(ram % 2, field_select(ram / 2, field), pulses, select_known);
            group_known = select_known && select >= 3'd4;
            case (select)
                3'd4:    group = word[63:0];
                3'd5:    group = word[127:64];
                3'd6:    group = '1;
                default: group = '0;
            endcase
            case (field)
                0: begin
                    value[71:8] = group;
                    known[71:8] = {64{group_known}};
                end
                1: begin
                    value[7:0] = group[31:24];
                    known[7:0] = {8{group_known}};
                end
                2: begin
                    value[85:79] = group[6:0];
                    known[85:79] = {7{group_known}};
                end
                3: begin
                    value[78:72] = group[14:8];
                    known[78:72] = {7{group_known}};
                end
                4: begin
                    value[87] = group[16];
                    known[87] = group_known;
                end
                default: begin
                    value[86] = group[17];
                    known[86] = group_known;
                end
            endcase
        end
    endfunction

    function automatic void tp_fold(logic [87:0] pins, logic [87:0] known, output logic [7:0] fold, output logic [7:0] fold_known);
        fold = '0;
        fold_known = '1;
        /*verilator unroll_disable*/
        for (int term = 0; term < 11; term++) begin
            fold ^= pins[8 * term +: 8];
            fold_known &= known[8 * term +: 8];
        end
    endfunction

    // One fabric_clk edge of every block RAM: the observation register at a test edge only,
    // then at every edge the control register, the read (collision flag and memory word)
    // and the write. Only a write of every byte is followed in the memory.
    function automatic void tp_edge(bit test_edge);
        logic [87:0] pins;
        logic [87:0] known;
        /*verilator unroll_disable*/
        for (int ram = 0; ram < 8; ram++) begin
            tp_pins(ram, tp_soc_register, tp_pulses, pins, known);
            if (!tp_soc_known) begin
                known = '0;
            end
            if (test_edge) begin
                tp_fold(pins, known, tp_observe[ram], tp_observe_known[ram]);
            end
            tp_control[ram] = pins[71:8];
            tp_control_known[ram] = known[71:8];
            if (!known[86]) begin
                tp_collision_known[ram] = 1'b0;
                tp_memory_read_known[ram] = 1'b0;
            end else if (pins[86]) begin
                tp_collision[ram] = pins[87] && pins[85:79] == pins[78:72];
                tp_collision_known[ram] = known[87] && (!pins[87] || &known[85:72]);
                tp_memory_read[ram] = tp_written[ram];
                tp_memory_read_known[ram] = tp_written_known[ram] && &known[78:72] && pins[78:72] == tp_written_address[ram];
            end
            if (&known && pins[87] && pins[7:0] == 8'hFF) begin
                tp_written[ram] = pins[71:8];
                tp_written_address[ram] = pins[85:79];
                tp_written_known[ram] = 1'b1;
            end else if (!known[87] || pins[87]) begin
                tp_written_known[ram] = 1'b0;
            end
        end
    endfunction

    function automatic void points_edge_result(logic [127:0] taken_word);
        tp_expect_spine(1'b0);
        tp_compare("functional edge of a test point session");
        tp_edge(1'b0);
        tp_soc_register = taken_word;
        tp_soc_known = 1'b1;
    endfunction

    function automatic void tp_read_data(int ram, bit test_mode, output logic [63:0] value, output logic [63:0] known,
                                         output seen_t seen);
        if (test_mode) begin
            value = {tp_control[ram][63:8], tp_control[ram][7:0] ^ tp_observe[ram]};
            known = {tp_control_known[ram][63:8], tp_control_known[ram][7:0] & tp_observe_known[ram]};
            seen = tp_pulses == 0 ? SEEN_ENTRY : SEEN_TEST;
        end else begin
            value = tp_memory_read[ram];
            known = {64{tp_memory_read_known[ram]}};
            seen = SEEN_FUNCTIONAL;
        end
        if (!tp_collision_known[ram]) begin
            known = '0;
        end else if (tp_collision[ram]) begin
            value = '0;
            known = '1;
            seen = test_mode ? SEEN_ZERO : SEEN_FUNCTIONAL;
        end
    endfunction

    // New write data until no fold that the bench knows is zero, so that a lost
    // observation always shows in the low byte.
    function automatic logic [127:0] points_nonzero_folds(logic [127:0] word, int pulses);
        logic [87:0] pins;
        logic [87:0] known;
        logic [7:0]  fold;
        logic [7:0]  fold_known;
        bit          zero;
        do begin
            zero = 1'b0;
            /*verilator unroll_disable*/
            for (int ram = 0; ram < 8; ram++) begin
                tp_pins(ram, word, pulses, pins, known);
                tp_fold(pins, known, fold, fold_known);
                zero |= fold_known == '1 && fold == '0;
            end
            if (zero) begin
                word[127:96] = $urandom;
            end
        end while (zero);
        return word;
    endfunction

    // EXPECTED SOC_OUT
    logic [127:0] tp_expected;
    logic [127:0] tp_expected_known;
    int           tp_source_ram [128];
    int           tp_source_bit [128];
    seen_t        tp_source_seen [128];
    logic         tp_route_value [8][32];
    bit           tp_route_known [8][32];
    int           tp_route_ram [8][32];
    int           tp_route_bit [8][32];
    seen_t        tp_route_seen [8][32];

    // checked bits
    logic [63:0]  tp_functional_seen [8] = '{default: 64'h0};
    logic [63:0]  tp_entry_seen [8] = '{default: 64'h0};
    logic [63:0]  tp_test_seen [8] = '{default: 64'h0};
    int           tp_zero_checks = 0;
    int           tp_bits_checked = 0;

    function automatic void tp_expect_clear();
        tp_expected = '0;
        tp_expected_known = '0;
        /*verilator unroll_disable*/
        foreach (tp_source_seen[k]) tp_source_seen[k] = SEEN_NONE;
    endfunction

    function automatic void tp_expect_bit(int k, logic value, bit known, int ram, int bit_index, seen_t seen);
        tp_expected[k] = value;
        tp_expected_known[k] = known;
        tp_source_ram[k] = ram;
        tp_source_bit[k] = bit_index;
        tp_source_seen[k] = seen;
    endfunction

    function automatic void tp_compare(string what);
        int mismatches;
        mismatches = 0;
        /*verilator unroll_disable*/
        for (int k = 0; k < 128; k++) begin
            if (tp_expected_known[k]) begin
                tp_bits_checked++;
                if (soc_out[k] !== tp_expected[k]) begin
                    mismatches++;
                end
                case (tp_source_seen[k])
                    SEEN_ZERO:       tp_zero_checks++;
                    SEEN_FUNCTIONAL: tp_functional_seen[tp_source_ram[k]][tp_source_bit[k]] = 1'b1;
                    SEEN_ENTRY:      tp_entry_seen[tp_source_ram[k]][tp_source_bit[k]] = 1'b1;
                    SEEN_TEST:       tp_test_seen[tp_source_ram[k]][tp_source_bit[k]] = 1'b1;
                    default: ;
                endcase
            end
        end
        if (mismatches > 0) begin
            fail($sformatf("%s: soc_out %h, expected %h under %h (%0d bits differ)",
                           what, soc_out, tp_expected, tp_expected_known, mismatches));
        end
    endfunction

    // soc_out after an edge: the read data from before it, where the spine selects a block RAM
    function automatic void tp_expect_spine(bit test_mode);
        logic [63:0] read_value [8];
        logic [63:0] read_known [8];
        seen_t       seen [8];
        logic [2:0]  select;
        bit          select_known;
        int          ram;

        /*verilator unroll_disable*/
        for (int b = 0; b < 8; b++) begin
            tp_read_data(b, test_mode, read_value[b], read_known[b], seen[b]);
        end
        tp_expect_clear();
        /*verilator unroll_disable*/
        for (int h = 0; h < 2; h++) begin
            /*verilator unroll_disable*/
            for (int j = 0; j < 64; j++) begin
                select = image_select(h, soc_out_select(j), tp_pulses, select_known);
                ram = !select_known ? -1 : select == 3'd4 ? 0 : select == 3'd5 ? 1 : select == 3'd7 ? 2 + h : -1;
                if (ram >= 0) begin
                    tp_expect_bit(64 * h + j, read_value[ram][j], read_known[ram][j], ram, j, seen[ram]);
                end
            end
        end
    endfunction

    // One pulse: soc_out and the down-link registers take the read data from before the
    // edge, under the selects of the image shifted so far.
    task automatic points_pulse(logic [127:0] word, string what);
        logic [63:0] read_value [8];
        logic [63:0] read_known [8];
        seen_t       seen [8];
        logic [2:0]  select;
        bit          select_known;
        int          ram;
        int          link;

        tp_expect_spine(1'b1);
        if (tp_pulses == TEST_PULSES - 1) begin
            /*verilator unroll_disable*/
            for (int b = 0; b < 8; b++) begin
                tp_read_data(b, 1'b1, read_value[b], read_known[b], seen[b]);
            end
            /*verilator unroll_disable*/
            for (int t = 0; t < 8; t++) begin
                /*verilator unroll_disable*/
                for (int j = 0; j < 32; j++) begin
                    tp_route_known[t][j] = 1'b0;
                    if (route_active[t]) begin
                        link = route_link[t][j];
                        select = image_select(t / 4, down_link_select(t % 4, link), tp_pulses, select_known);
                        ram = !select_known ? -1 : select == 3'd3 ? 2 * (t % 4) : select == 3'd4 ? 2 * (t % 4) + 1 : -1;
                        if (ram >= 0) begin
                            tp_route_value[t][j] = read_value[ram][link];
                            tp_route_known[t][j] = read_known[ram][link];
                            tp_route_ram[t][j] = ram;
                            tp_route_bit[t][j] = link;
                            tp_route_seen[t][j] = seen[ram];
                        end
                    end
                end
            end
        end

        tp_edge(1'b1);
        tp_soc_register = word;

        soc_in = word;
        cfg_pulses_asked = 1;
        @(posedge cfg_clk);
        @(negedge cfg_clk);
        #1;
        tp_pulses++;
        tp_compare(what);
    endtask

    // soc_out once the routes have carried the last pulse's read data
    function automatic void tp_expect_routes();
        logic [2:0] select;
        bit         select_known;
        int         tile;
        int         up;
        tp_expect_clear();
        /*verilator unroll_disable*/
        for (int h = 0; h < 2; h++) begin
            /*verilator unroll_disable*/
            for (int j = 0; j < 64; j++) begin
                select = image_select(h, soc_out_select(j), tp_pulses, select_known);
                tile = j < 32 ? 2 + 4 * h : 3 + 4 * h;
                up = j % 32;
                if (select_known && select == 3'd6 && route_active[tile] && tp_route_known[tile][up]) begin
                    tp_expect_bit(64 * h + j, tp_route_value[tile][up], 1'b1, tp_route_ram[tile][up],
                                  tp_route_bit[tile][up], tp_route_seen[tile][up]);
                end
            end
        end
    endfunction

    // SESSION
    // Once the fabric runs: a random word, a write of every byte at address a, a read of a,
    // which soc_out shows at the last functional edge, and the word of that edge, which
    // writes one address and reads another. Then the word of the first pulse, which writes
    // and reads one address. Only a block RAM with its enables in si[127:64] reads there,
    // so that it alone collides.
    function automatic logic [127:0] points_word(logic [6:0] write_address, logic [6:0] read_address, bit read);
        logic [127:0] word;
        word = random_word();
        word[6:0] = write_address;
        word[14:8] = read_address;
        word[16] = 1'b1;
        word[17] = read;
        word[80] = 1'b1;
        word[81] = 1'b1;
        return word;
    endfunction

    task automatic points_session(points_session_t session);
        logic [127:0] word;
        logic [31:0]  value;
        logic [6:0]   address;
        int           errors_before;
        int           advances_before;

        errors_before = error_count;
        plan_session(session);
        if (error_count != errors_before) begin
            fatal($sformatf("test point image of session %s cannot be built", session.name()));
        end

        ring_hold();
        traffic = TRAFFIC_POINTS;
        script_clear();
        /*verilator unroll_disable*/
        for (int b = 0; b < 8; b++) begin
            tp_control_known[b] = '0;
            tp_collision_known[b] = 1'b0;
            tp_written_known[b] = 1'b0;
            tp_memory_read_known[b] = 1'b0;
        end
        tp_soc_known = 1'b0;
        tp_pulses = 0;
        /*verilator unroll_disable*/
        foreach (load_image[k]) load_image[k] = plan_bytes[stream_index(k)];
        ring_load_and_run();

        // session words
        address = $urandom;
        word = points_word(address, address + 7'd1, 1'b1);
        word[31:24] = 8'hFF;
        script_push(random_word());
        script_push(word);
        script_push(points_word(address + 7'd2, address, 1'b1));
        script_push(points_word(address + 7'd3, address + 7'd4, 1'b1));
        script_push(points_nonzero_folds(points_word(address + 7'd5, address + 7'd5, 1'b0), 0));

        // fabric_clk stops low after the edge that takes the last word
        wait (script_head >= script_tail);
        @(posedge fabric_clk);
        fabric_clock_running = 1'b0;
        @(negedge fabric_clk);
        #1;
        cfg_clock_running = 1'b0;
        if (cfg_clk) begin
            @(negedge cfg_clk);
        end

        // test mode through the TAP, with both clocks low
        tap_instruction(INSTRUCTION_SCAN_SEL);
        tap_shift_dr(1, 32'h1, value);
        check(value[0] === 1'b0, "SCAN_SEL did not read 0 before a test point session");
        points_pulse(points_nonzero_folds(random_word(), 1), $sformatf("%s pulse 1", session.name()));
        points_pulse(random_word(), $sformatf("%s pulse 2", session.name()));
        soc_in = pending_word;

        // functional mode again
        tap_shift_dr(1, 32'h0, value);
        check(value[0] === 1'b1, "SCAN_SEL did not read back 1 in a test point session");
        cfg_clock_running = 1'b1;
        fabric_clock_running = 1'b1;

        if (session == POINTS_EVEN_TILES || session == POINTS_ODD_TILES) begin
            advances_before = advance_count;
            repeat (ROUTE_EDGES) @(posedge fabric_clk);
            @(negedge fabric_clk);
            #(fabric_period_ns / 4.0);
            check(advance_count == advances_before + ROUTE_EDGES,
                  $sformatf("%0d of the %0d fabric_clk edges after the pulses advanced", advance_count - advances_before, ROUTE_EDGES));
            tp_expect_routes();
            tp_compare($sformatf("%s through the tiles", session.name()));
        end
        traffic = TRAFFIC_IDLE;
    endtask

    // Every read-data bit of every block RAM is checked in test mode. Those of block RAMs 0
    // to 3 are also checked in functional mode, and at the first pulse, which shows the
    // write data of the last functional edge and an observation taken in the session before.
    task automatic run_test_points();
        /*verilator unroll_disable*/
        for (int session = POINTS_EVEN_TILES; session <= POINTS_RAM_0_1; session++) begin
            points_session(points_session_t'(session));
        end

        /*verilator unroll_disable*/
        for (int b = 0; b < 8; b++) begin
            $display("block RAM %0d: %0d read data bits checked after a test edge, %0d on entry to test mode, %0d in functional mode",
                     b, $countones(tp_test_seen[b]), $countones(tp_entry_seen[b]), $countones(tp_functional_seen[b]));
            check((tp_test_seen[b] | tp_entry_seen[b]) === '1, $sformatf("block RAM %0d: test mode read data not checked in every bit", b));
            if (b < 4) begin
                check(tp_entry_seen[b] === '1, $sformatf("block RAM %0d: read data on entry to test mode not checked in every bit", b));
                check(tp_functional_seen[b] === '1, $sformatf("block RAM %0d: functional read data not checked in every bit", b));
            end
        end
        $display("test points: %0d soc_out bits checked, %0d of them collision zeros", tp_bits_checked, tp_zero_checks);
        check(tp_zero_checks > 0, "no collision zeros checked in test mode");
    endtask

    // SOC PORTS
    task automatic run_soc_test();
        logic [7:0] status;

        // ring commands before any load
        ring_status(status);
        expect_status(status, LOADED | HELD | STOPPED | REFUSED | BIST_BUSY, HELD, "STATUS after power-up");
        ring_refused(COMMAND_RUN, "RUN before a load");
        ring_refused(COMMAND_CAPTURE, "CAPTURE while held");
        ring_refused(8'h07, "command 07");
        ring_refused(8'h80, "command 80");
        ring_refused(8'hFF, "command FF");
        ring_status(status);
        expect_status(status, REFUSED, 8'h00, "STATUS after refusals");

        start_case(case_name, 1'b0);
        ring_status(status);
        expect_status(status, LOADED | HELD | STOPPED | REFUSED, LOADED, "STATUS while running");

        // refusals in mid-traffic
        wait_case_edge(case_cycles / 5);
        ring_refused(COMMAND_CAPTURE, "CAPTURE while running");
        ring_refused(COMMAND_READBACK, "READBACK while running");
        ring_refused(8'h1F, "command 1F while running");

        // byte dropped during STOP
        wait_case_edge(2 * case_cycles / 5);
        ring_send(COMMAND_STOP);
        ring_send(COMMAND_STATUS);
        ring_receive_status(status, COMMAND_TIMEOUT, "STOP");
        expect_status(status, STOPPED | HELD | REFUSED, STOPPED, "STOP");
        advance_forbidden = 1'b1;
        soc_out_hold_required = 1'b1;
        ring_expect_silence(40, "STATUS sent during STOP");
        wait_fabric_cycles(50);
        ring_status(status);
        expect_status(status, STOPPED | HELD | REFUSED, STOPPED, "STATUS while stopped");
        ring_run();

        // hold, stop while held, BIST with the clock stopped, restart
        wait_case_edge(3 * case_cycles / 5);
        ring_hold();
        wait_fabric_cycles(50);
        ring_command(COMMAND_STOP, status, "STOP while held");
        expect_status(status, HELD | STOPPED | REFUSED, HELD | STOPPED, "STOP while held");
        wait_fabric_cycles(50);
        ring_capture();
        ring_status(status);
        expect_status(status, HELD | STOPPED | REFUSED, HELD | STOPPED, "STATUS while held and stopped");
        bist_run_for_case();
        wait_cfg_cycles(6);
        ring_status(status);
        expect_status(status, HELD | STOPPED | BIST_BUSY | BIST_DONE | BIST_PASS, HELD | STOPPED | BIST_DONE | BIST_PASS, "STATUS after BIST");
        case_edge = 0;
        case_change_edges = 0;
        case_changes_seen = 0;
        ring_run();
        finish_case();
    endtask

    // BETWEEN TESTS
    // Every bench variable goes back to its value at time 0, with origin as the new time 0.
    // Arrays without an initial value are written before they are read, so they stay.
    function automatic void restore_bench_state(realtime origin);
        fabric_period_ns = power_up_period_ns;
        paced_period_ns = 0.0;
        pace_loads = 1'b1;
        cfg_pulses_asked = 0;

        // ports
        soc_in = '0;
        ring_in = '0;
        ring_in_valid = 1'b0;
        tms = 1'b1;
        tdi = 1'b0;
        scan_en = 1'b0;
        scan_in = '0;

        // case files
        case_cycles = 0;
        path_count = 0;

        // block RAM model
        foreach (bram_memory_known[b, a]) bram_memory_known[b][a] = 8'h00;
        foreach (bram_shown[b, a]) bram_shown[b][a] = 1'b0;
        foreach (bram_read_known[b]) begin
            bram_read_known[b] = 8'h00;
            bram_write_always[b] = 1'b0;
            bram_read_always[b] = 1'b0;
            bram_shown_address[b] = -1;
        end
        bram_soc_register = '0;
        script_head = 0;
        script_tail = 0;
        bram_read_fresh = 1'b0;
        bram_reads_checked = 0;

        // fabric side
        fabric_cycles = 0;
        advance_count = 0;
        case_edge = 0;
        pending_advance = 1'b0;
        pending_word = '0;
        last_soc_out = '0;
        fabric_checks = 1'b0;
        advance_forbidden = 1'b0;
        soc_out_zero_required = 1'b0;
        soc_out_hold_required = 1'b0;
        traffic = TRAFFIC_IDLE;
        case_mismatches = 0;
        case_change_edges = 0;
        case_changes_seen = 0;
        edges_beyond_case = 0;
        first_advance_cycle = -1;
        first_advance_time = origin;
        first_advance_soc_out = '0;
        fabric_edge_time = origin;
        last_advance_cycle = 0;
        last_advance_time = origin;
        edge_offset = 0;

        // ring and TAP hosts
        ring_queue.delete();
        command_time = origin;
        ring_checks = 1'b0;
        load_bytes_sent = 0;
        last_byte_time = origin;
        tap_state = TEST_LOGIC_RESET;
        tap_checks = 1'b0;
        update_dr_cycle = 0;
        capture_dr_cycle = 0;
        tdo_after_rise = 1'b0;
        tdo_after_rise_valid = 1'b0;
        bist_reference_done = 0;
        bist_reference_running = 0;

        // test points
        foreach (tp_observe_known[b]) begin
            tp_observe_known[b] = 8'h00;
            tp_functional_seen[b] = '0;
            tp_entry_seen[b] = '0;
            tp_test_seen[b] = '0;
            tp_collision_known[b] = 1'b0;
            tp_written_known[b] = 1'b0;
            tp_memory_read_known[b] = 1'b0;
            route_active[b] = 1'b0;
        end
        foreach (tp_route_known[t, j]) tp_route_known[t][j] = 1'b0;
        tp_soc_known = 1'b0;
        tp_pulses = 0;
        tp_zero_checks = 0;
        tp_bits_checked = 0;
    endfunction

    // All three resets are asserted together with the clocks running at their power-up
    // periods, long enough for both synchronized resets to take effect. The clocks then stop
    // low under the resets and start again from their offsets, as at time 0.
    task automatic reset_bench();
        fabric_checks = 1'b0;
        ring_checks = 1'b0;
        tap_checks = 1'b0;
        fabric_rst_n = 1'b0;
        cfg_rst_n = 1'b0;
        trst_n = 1'b0;
        ring_in_valid = 1'b0;
        fabric_period_ns = power_up_period_ns;
        fabric_clock_running = 1'b1;
        cfg_clock_running = 1'b1;
        cfg_pulses_asked = 0;
        tck_running = 1'b1;
        wait_cfg_cycles(8);
        wait_fabric_cycles(8);

        // clocks parked
        fabric_clock_running = 1'b0;
        cfg_clock_running = 1'b0;
        tck_running = 1'b0;
        wait (!fabric_clk && !cfg_clk && !tck);
        clocks_parked = 1'b1;
        wait (parked_clocks == 3);
        #1;

        // new time 0
        restore_bench_state($realtime);
        parked_clocks = 0;
        fabric_clock_running = 1'b1;
        cfg_clock_running = 1'b1;
        tck_running = 1'b1;
        clocks_parked = 1'b0;
    endtask

    // MAIN
    // +test names one test or several: they run in order, each from power-up, and the
    // random stream starts again from one seed for each, so that a test in a list sees
    // what it sees alone. +case applies to every test of the list.
    string   test_list [$];
    int      run_seed;
    realtime test_start_time = 0.0;

    task automatic run_test(string name);
        test_name = name;
        test_start_time = $realtime;
        test_errors = 0;
        case (test_name)
            "random":    case_name = "random1";
            "readback":  case_name = "random1";
            "collision": case_name = "collision";
            "selects":   case_name = "selects1,selects2,selects3,selects4";
            default:     case_name = "random2";
        endcase
        void'($value$plusargs("case=%s", case_name));
        $display("test %s, case %s, fabric_clk period %0.3f ns", test_name, case_name, fabric_period_ns);
        split_list(case_name, case_list);
        case_name = case_list[0];
        void'($urandom(run_seed));

        power_up();

        case (test_name)
            "workload":             run_workload_test();
            "selects":              run_selects_test();
            "latency":              run_latency_test();
            "random":               run_case_test();
            "collision":            run_case_test();
            "readback":             run_readback_test();
            "fabric_reset":         run_fabric_reset_test();
            "cfg_reset":            run_cfg_reset_test();
            "tap":                  run_tap_test();
            "bist":                 run_bist_test();
            "soc":                  run_soc_test();
            "fault":                run_fault_test();
            "bram_hold_release":    run_bram_hold_release_test();
            "bist_start_idle_tck":  run_bist_start_idle_tck_test();
            "bist_reset_restart":   run_bist_reset_restart_test();
            "bist_refused_capture": run_bist_refused_capture_test();
            default:                fatal({"unknown test ", test_name});
        endcase
        $display("test %s: %0d errors", test_name, test_errors);
    endtask

    initial begin
        string tests;
        tests = "workload";
        void'($value$plusargs("test=%s", tests));
        split_list(tests, test_list);

        // zero would seed from the host
        run_seed = $urandom | 1;

        foreach (test_list[i]) begin
            if (i > 0) begin
                reset_bench();
            end
            run_test(test_list[i]);
        end

        finish_run();
    end

    // WATCHDOG
    initial begin
        forever begin
            #1_000;
            if ($realtime - test_start_time > 300_000) begin
                fatal($sformatf("watchdog: test %s did not end within 300 us", test_name));
            end
        end
    end

endmodule
