// Memory BIST of the top, started and read through the TAP with the fabric held.
`timescale 1ps/1ps
module bist_netlist_tb;

    localparam int FABRIC_PERIOD_PS = 1176;
    localparam int CFG_PERIOD_PS = 5000;
    localparam int TCK_PERIOD_PS = 20000;
    localparam int RESET_CYCLES = 8;            // cfg_clk cycles, over 4 of each clock
    localparam int BIST_CYCLES = 3000;          // fabric_clk cycles from acceptance to done
    localparam int STATUS_TIMEOUT = 200;        // cfg_clk cycles
    localparam logic [3:0] INSTRUCTION_BIST = 4'b1000;
    localparam logic [7:0] COMMAND_STATUS = 8'h00;

    // The start reaches the fabric domain one tck edge after Update-DR and
    // crosses a two-flop synchronizer; done returns through another and a
    // result register in the TAP. Six tck periods cover both crossings.
    localparam int CROSSING_PS = 6 * TCK_PERIOD_PS;

    logic         fabric_clk;
    logic         cfg_clk;
    logic         tck;
    logic         tms;
    logic         tdi;
    logic         tdo;
    logic         trst_n;
    logic         resets_n;
    logic [7:0]   ring_in;
    logic         ring_in_valid;
    logic [7:0]   ring_out;
    logic         ring_out_valid;
    logic [63:0]  captured;
    logic [7:0]   status;
    time          start_time;
    time          deadline;
    longint       captured_cycles;
    int           waited;

    efpga_top dut (
        .fabric_clk      (fabric_clk),
        .cfg_clk         (cfg_clk),
        .tck             (tck),
        .fabric_rst_n    (resets_n),
        .cfg_rst_n       (resets_n),
        .trst_n          (trst_n),
        .soc_in          (128'd0),
        .soc_out         (),
        .soc_out_advance (),
        .ring_in         (ring_in),
        .ring_in_valid   (ring_in_valid),
        .ring_out        (ring_out),
        .ring_out_valid  (ring_out_valid),
        .tms             (tms),
        .tdi             (tdi),
        .tdo             (tdo),
        .scan_en         (1'b0),
        .scan_in         (32'd0),
        .scan_out        ()
    );

    jtag_host #(
        .PERIOD_PS (TCK_PERIOD_PS)
    ) u_host (
        .tck    (tck),
        .tms    (tms),
        .tdi    (tdi),
        .trst_n (trst_n),
        .tdo    (tdo)
    );

    initial begin
        fabric_clk = 1'b0;
        forever #(FABRIC_PERIOD_PS / 2) fabric_clk = ~fabric_clk;
    end

    initial begin
        cfg_clk = 1'b0;
        forever #(CFG_PERIOD_PS / 2) cfg_clk = ~cfg_clk;
    end

    task automatic finish_with(input int failures);
        $display("BIST DONE: %0d failures", failures);
        $finish;
    endtask

    initial begin
        ring_in = 8'd0;
        ring_in_valid = 1'b0;

        // POWER-UP
        // The three resets fall together. trst_n is the host's, which holds
        // it low until its own reset and releases it with tck idle.
        resets_n = 1'b0;
        repeat (RESET_CYCLES) @(posedge cfg_clk);
        @(negedge cfg_clk);
        resets_n = 1'b1;
        u_host.reset();

        // FABRIC HELD
        // After cfg_rst_n the ring controller holds the fabric until a load.
        @(negedge cfg_clk);
        ring_in = COMMAND_STATUS;
        ring_in_valid = 1'b1;
        @(negedge cfg_clk);
        ring_in_valid = 1'b0;
        waited = 0;
        while (ring_out_valid !== 1'b1 && waited < STATUS_TIMEOUT) begin
            @(posedge cfg_clk);
            waited++;
        end
        status = ring_out;
        if (ring_out_valid !== 1'b1 || status[1] !== 1'b1) begin
            $display("FAIL status: fabric not reported held (valid %b, status %b) before the start", ring_out_valid, status);
            finish_with(1);
        end
        $display("PASS status: fabric held (status %b)", status);

        // START
        u_host.write_instruction(INSTRUCTION_BIST);
        u_host.scan_data(25, 64'd1, captured);
        start_time = u_host.update_time;
        deadline = start_time + BIST_CYCLES * FABRIC_PERIOD_PS + CROSSING_PS;

        // A read during the test shows done low, so a later high is new.
        #(10 * TCK_PERIOD_PS);
        u_host.scan_data(25, 64'd0, captured);
        if (captured[24] !== 1'b0 || captured[7:0] !== 8'h00) begin
            $display("FAIL start: refused %b, done %h while the test runs", captured[24], captured[7:0]);
            finish_with(1);
        end
        $display("PASS start: accepted, done reads %h while the test runs", captured[7:0]);

        // RESULT
        // A scan leaves Capture-DR at its third rising tck edge, up to three
        // and a half periods after the call.
        #(deadline - $time - 4 * TCK_PERIOD_PS);
        u_host.scan_data(25, 64'd0, captured);
        captured_cycles = (u_host.capture_time - start_time) / FABRIC_PERIOD_PS;
        if (captured[7:0] === 8'hFF && captured[15:8] === 8'hFF && captured[23:16] === 8'h00) begin
            $display("PASS bist: done %h, pass %h, fail %h for the 8 macros, captured %0d fabric_clk cycles after Update-DR",
                     captured[7:0], captured[15:8], captured[23:16], captured_cycles);
            finish_with(0);
        end
        $display("FAIL bist: done %h, pass %h, fail %h for the 8 macros, captured %0d fabric_clk cycles after Update-DR, expected ff, ff, 00",
                 captured[7:0], captured[15:8], captured[23:16], captured_cycles);
        finish_with(1);
    end

    initial begin
        #(50_000_000);
        $display("FAIL bench: watchdog expired");
        finish_with(1);
    end

endmodule
