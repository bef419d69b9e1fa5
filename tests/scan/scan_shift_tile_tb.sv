// Scan shift through the sixteen chains of the tile's netlist.
`timescale 1ps/1ps
module scan_shift_tile_tb;

    logic        clock;
    logic [15:0] scan_in;
    logic [15:0] scan_out;
    string       chains_file;
    int          failures;

    // Shift mode: both clock pins carry cfg_clk, as the top drives them
    efpga_tile dut (
        .fabric_clk   (clock),
        .cfg_clk      (clock),
        .fabric_rst_n (1'b1),
        .down_link    (64'd0),
        .up_link      (),
        .cfg_shift    (1'b0),
        .cfg_capture  (1'b0),
        .ring_in      (8'd0),
        .ring_out     (),
        .scan_in      (scan_in),
        .scan_out     (scan_out),
        .scan_en      (1'b1),
        .test_mode    (1'b1)
    );

    scan_checker #(
        .CHAINS (16)
    ) u_checker (
        .clock    (clock),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

    initial begin
        if (!$value$plusargs("chains=%s", chains_file)) begin
            $fatal(1, "FAIL bench: no +chains file");
        end
        u_checker.run(chains_file, failures);
        $display("SCAN SHIFT DONE: %0d failures", failures);
        $finish;
    end

    initial begin
        #(50_000_000);
        $fatal(1, "FAIL bench: watchdog expired");
    end

endmodule
