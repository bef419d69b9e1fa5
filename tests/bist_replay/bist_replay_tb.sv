// Replays a TAP vector table on the top and prints every strobed tdo bit.
`timescale 1ps/1ps
module bist_replay_tb;

    localparam int MAX_ROWS = 16384;

    logic        fabric_clk;
    logic        cfg_clk;
    logic        tck;
    logic        tms;
    logic        tdi;
    logic        tdo;
    logic        trst_n;
    logic        fabric_rst_n;
    logic        cfg_rst_n;
    logic [7:0]  ring_out;
    logic        ring_out_valid;
    logic [7:0]  table_rows [MAX_ROWS];   // tck pulse, tms, tdi, compared, tdo, trst_n, fabric_rst_n, cfg_rst_n

    string       stimulus;
    int          rows;
    int          period_ps;
    int          input_ps;
    int          strobe_ps;
    int          rise_ps;
    int          fall_ps;
    int          fabric_period_ps;
    int          cfg_period_ps;
    int          stop_row;
    bit          mismatched;

    logic        start_request;
    logic        bist_done;
    bit          counting;
    bit          counted;
    longint      bist_cycles;

    efpga_top dut (
        .fabric_clk      (fabric_clk),
        .cfg_clk         (cfg_clk),
        .tck             (tck),
        .fabric_rst_n    (fabric_rst_n),
        .cfg_rst_n       (cfg_rst_n),
        .trst_n          (trst_n),
        .soc_in          (128'd0),
        .soc_out         (),
        .soc_out_advance (),
        .ring_in         (8'd0),
        .ring_in_valid   (1'b0),
        .ring_out        (ring_out),
        .ring_out_valid  (ring_out_valid),
        .tms             (tms),
        .tdi             (tdi),
        .tdo             (tdo),
        .scan_en         (1'b0),
        .scan_in         (32'd0),
        .scan_out        ()
    );

    bist_probe u_probe (
        .start_request (start_request),
        .done          (bist_done)
    );

    // SETTINGS
    initial begin
        if (!$value$plusargs("stimulus=%s", stimulus) || !$value$plusargs("rows=%d", rows)
                || !$value$plusargs("period_ps=%d", period_ps) || !$value$plusargs("input_ps=%d", input_ps)
                || !$value$plusargs("strobe_ps=%d", strobe_ps) || !$value$plusargs("rise_ps=%d", rise_ps)
                || !$value$plusargs("fall_ps=%d", fall_ps)
                || !$value$plusargs("fabric_period_ps=%d", fabric_period_ps)
                || !$value$plusargs("cfg_period_ps=%d", cfg_period_ps)) begin
            $fatal(1, "FAIL bench: a setting plusarg is missing");
        end
        // A mismatch up to this row ends the replay after it, as a tester
        // stops on a failed IDCODE read.
        if (!$value$plusargs("stop_row=%d", stop_row)) begin
            stop_row = -1;
        end
        if (rows < 1 || rows > MAX_ROWS) begin
            $fatal(1, "FAIL bench: %0d rows, at most %0d", rows, MAX_ROWS);
        end
        if (!(input_ps >= 0 && input_ps < strobe_ps && strobe_ps < rise_ps && rise_ps < fall_ps && fall_ps <= period_ps)) begin
            $fatal(1, "FAIL bench: row timing must keep input, strobe, rise and fall in order within the period");
        end
    end

    // FREE-RUNNING CLOCKS
    initial begin
        fabric_clk = 1'b0;
        #1;
        forever #(fabric_period_ps / 2) fabric_clk = ~fabric_clk;
    end

    initial begin
        cfg_clk = 1'b0;
        #1;
        forever #(cfg_period_ps / 2) cfg_clk = ~cfg_clk;
    end

    // BIST CYCLE COUNT
    // fabric_clk rising edges from the first one after the TAP raises its
    // start request to the one at which the sequencer sets done.
    always @(posedge fabric_clk) begin
        if (counting) begin
            bist_cycles++;
        end
    end

    always @(negedge fabric_clk) begin
        if (!counting && !counted && start_request === 1'b1) begin
            counting = 1'b1;
            bist_cycles = 0;
        end else if (counting && bist_done === 1'b1) begin
            counting = 1'b0;
            counted = 1'b1;
        end
    end

    // ROWS
    initial begin
        tck = 1'b0;
        tms = 1'b1;
        tdi = 1'b0;
        trst_n = 1'b0;
        fabric_rst_n = 1'b0;
        cfg_rst_n = 1'b0;
        #1;
        $readmemh(stimulus, table_rows, 0, rows - 1);

        for (int row = 0; row < rows; row++) begin
            #(input_ps);
            tms = table_rows[row][6];
            tdi = table_rows[row][5];
            trst_n = table_rows[row][2];
            fabric_rst_n = table_rows[row][1];
            cfg_rst_n = table_rows[row][0];

            #(strobe_ps - input_ps);
            if (table_rows[row][4]) begin
                $display("SAMPLE %0d %b", row, tdo);
                if (tdo !== table_rows[row][3]) begin
                    mismatched = 1'b1;
                end
            end

            #(rise_ps - strobe_ps);
            if (table_rows[row][7]) begin
                tck = 1'b1;
            end

            #(fall_ps - rise_ps);
            tck = 1'b0;
            #(period_ps - fall_ps);
            if (row == stop_row && mismatched) begin
                $display("STOPPED after row %0d", row);
                break;
            end
        end

        if (counted) begin
            $display("FIGURE bist_cycles %0d", bist_cycles);
        end else begin
            $display("FIGURE bist_cycles none");
        end
        $display("REPLAY DONE: %0d rows", rows);
        $finish;
    end

endmodule
