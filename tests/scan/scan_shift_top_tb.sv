// Scan shift through the 32 chains of the top's netlist, tiles included.
`timescale 1ps/1ps
module scan_shift_top_tb;

    localparam logic [3:0] INSTRUCTION_SCAN_SEL = 4'b1001;

    logic         cfg_clk;
    logic         tck;
    logic         tms;
    logic         tdi;
    logic         tdo;
    logic         trst_n;
    logic         scan_en;
    logic [31:0]  scan_in;
    logic [31:0]  scan_out;
    logic [63:0]  readback;
    string        chains_file;
    int           failures;

    efpga_top dut (
        .fabric_clk      (1'b0),
        .cfg_clk         (cfg_clk),
        .tck             (tck),
        .fabric_rst_n    (1'b1),
        .cfg_rst_n       (1'b1),
        .trst_n          (trst_n),
        .soc_in          (128'd0),
        .soc_out         (),
        .soc_out_advance (),
        .ring_in         (8'd0),
        .ring_in_valid   (1'b0),
        .ring_out        (),
        .ring_out_valid  (),
        .tms             (tms),
        .tdi             (tdi),
        .tdo             (tdo),
        .scan_en         (scan_en),
        .scan_in         (scan_in),
        .scan_out        (scan_out)
    );

    jtag_host u_host (
        .tck    (tck),
        .tms    (tms),
        .tdi    (tdi),
        .trst_n (trst_n),
        .tdo    (tdo)
    );

    scan_checker #(
        .CHAINS (32)
    ) u_checker (
        .clock    (cfg_clk),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

    // cfg_clk stays low until the shift, so every scanned flop is still
    // unknown when the pattern enters.
    initial begin
        if (!$value$plusargs("chains=%s", chains_file)) begin
            $fatal(1, "FAIL bench: no +chains file");
        end
        scan_en = 1'b0;

        // TEST MODE
        u_host.reset();
        u_host.write_instruction(INSTRUCTION_SCAN_SEL);
        u_host.scan_data(1, 64'd1, readback);
        u_host.scan_data(1, 64'd1, readback);
        if (readback[0] !== 1'b1) begin
            $display("FAIL tap: SCAN_SEL reads back %b after writing 1", readback[0]);
            $display("SCAN SHIFT DONE: 1 failures");
            $finish;
        end

        // SHIFT
        scan_en = 1'b1;
        #(10_000);
        u_checker.run(chains_file, failures);
        $display("SCAN SHIFT DONE: %0d failures", failures);
        $finish;
    end

    initial begin
        #(100_000_000);
        $fatal(1, "FAIL bench: watchdog expired");
    end

endmodule
