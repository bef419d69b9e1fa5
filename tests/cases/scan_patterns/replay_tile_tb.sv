// Replays a pattern file's shift and capture cycles on a tile netlist.
`timescale 1ps/1ps
module replay_tile_tb;

    localparam int HALF_PERIOD = 2500;

    logic        clock;
    logic        scan_en;
    logic [15:0] scan_in;
    logic [15:0] scan_out;
    logic [15:0] expected;
    logic [63:0] down_link;
    logic        fabric_rst_n;
    logic        cfg_shift;
    logic        cfg_capture;
    logic [7:0]  ring_in;
    string       vectors;
    string       kind;
    int          file;
    int          cycle;
    int          compared;
    int          mismatches;

    // Test mode: both clock pins carry the test clock, as the top drives them
    efpga_tile dut (
        .fabric_clk   (clock),
        .cfg_clk      (clock),
        .fabric_rst_n (fabric_rst_n),
        .down_link    (down_link),
        .up_link      (),
        .cfg_shift    (cfg_shift),
        .cfg_capture  (cfg_capture),
        .ring_in      (ring_in),
        .ring_out     (),
        .scan_in      (scan_in),
        .scan_out     (scan_out),
        .scan_en      (scan_en),
        .test_mode    (1'b1)
    );

    // A module of the same name forces one stuck-at fault, or none
    fault_injection u_fault ();

    // Each line is a shift ("S scan_in expected_scan_out") or a capture
    // ("C down_link fabric_rst_n cfg_shift cfg_capture ring_in"). scan_out is
    // compared at the end of the low phase, before the rising edge.
    initial begin
        clock = 1'b0;
        scan_en = 1'b1;
        {down_link, fabric_rst_n, cfg_shift, cfg_capture, ring_in} = 'x;
        compared = 0;
        mismatches = 0;
        cycle = 0;
        if (!$value$plusargs("vectors=%s", vectors)) begin
            $fatal(1, "FAIL bench: no +vectors file");
        end
        file = $fopen(vectors, "r");
        if (file == 0) begin
            $fatal(1, "FAIL bench: cannot open %s", vectors);
        end
        while ($fscanf(file, "%s", kind) == 1) begin
            if (kind == "S") begin
                void'($fscanf(file, "%b %b", scan_in, expected));
                #(HALF_PERIOD);
                for (int chain = 0; chain < 16; chain++) begin
                    if (expected[chain] !== 1'bx) begin
                        compared++;
                        if (scan_out[chain] !== expected[chain]) begin
                            mismatches++;
                            if (mismatches <= 100) begin
                                $display("MISMATCH shift %0d chain %0d: scan_out %b, expected %b",
                                         cycle, chain, scan_out[chain], expected[chain]);
                            end
                        end
                    end
                end
                clock = 1'b1;
                #(HALF_PERIOD);
                clock = 1'b0;
                cycle++;
            end else if (kind == "C") begin
                void'($fscanf(file, "%b %b %b %b %b", down_link, fabric_rst_n, cfg_shift, cfg_capture, ring_in));
                scan_en = 1'b0;
                #(HALF_PERIOD);
                clock = 1'b1;
                #(HALF_PERIOD);
                clock = 1'b0;
                scan_en = 1'b1;
            end else begin
                $fatal(1, "FAIL bench: unknown line kind %s", kind);
            end
        end
        if (mismatches == 0 && compared > 0) begin
            $display("PASS replay: %0d bits compared over %0d shifts", compared, cycle);
        end else begin
            $display("FAIL replay: %0d of %0d bits differ over %0d shifts", mismatches, compared, cycle);
        end
        $display("REPLAY DONE");
        $finish;
    end

endmodule
