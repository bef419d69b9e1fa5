// Power-up reset of the top, after which no control output may be unknown.
`timescale 1ps/1ps
module reset_x_tb;

    localparam int FABRIC_PERIOD_PS = 1176;
    localparam int CFG_PERIOD_PS = 5000;
    localparam int RESET_CYCLES = 8;     // cfg_clk cycles, over 4 of each clock
    localparam int WATCH_CYCLES = 64;    // cfg_clk cycles after the release

    logic         fabric_clk;
    logic         cfg_clk;
    logic         resets_n;
    logic [127:0] soc_out;
    logic         soc_out_advance;
    logic [7:0]   ring_out;
    logic         ring_out_valid;
    logic         tdo;
    logic [31:0]  scan_out;
    logic         watching;

    // tck stays low, as the integration notes require when trst_n rises.
    efpga_top dut (
        .fabric_clk      (fabric_clk),
        .cfg_clk         (cfg_clk),
        .tck             (1'b0),
        .fabric_rst_n    (resets_n),
        .cfg_rst_n       (resets_n),
        .trst_n          (resets_n),
        .soc_in          (128'd0),
        .soc_out         (soc_out),
        .soc_out_advance (soc_out_advance),
        .ring_in         (8'd0),
        .ring_in_valid   (1'b0),
        .ring_out        (ring_out),
        .ring_out_valid  (ring_out_valid),
        .tms             (1'b1),
        .tdi             (1'b0),
        .tdo             (tdo),
        .scan_en         (1'b0),
        .scan_in         (32'd0),
        .scan_out        (scan_out)
    );

    initial begin
        fabric_clk = 1'b0;
        forever #(FABRIC_PERIOD_PS / 2) fabric_clk = ~fabric_clk;
    end

    initial begin
        cfg_clk = 1'b0;
        forever #(CFG_PERIOD_PS / 2) cfg_clk = ~cfg_clk;
    end

    // SAMPLES
    // Each output is sampled at the edges of its own clock, and tdo at
    // cfg_clk edges, since tck is idle.
    int fabric_edges;
    int cfg_edges;
    int advance_unknown;
    int advance_high;
    int soc_unknown;
    int soc_high;
    int valid_unknown;
    int valid_high;
    int tdo_unknown;
    int tdo_high;

    always @(posedge fabric_clk) begin
        if (watching) begin
            fabric_edges++;
            advance_unknown += $isunknown(soc_out_advance);
            advance_high += (soc_out_advance === 1'b1);
            soc_unknown += $isunknown(soc_out);
            soc_high += (!$isunknown(soc_out) && soc_out != '0);
        end
    end

    always @(posedge cfg_clk) begin
        if (watching) begin
            cfg_edges++;
            valid_unknown += $isunknown(ring_out_valid);
            valid_high += (ring_out_valid === 1'b1);
            tdo_unknown += $isunknown(tdo);
            tdo_high += (tdo === 1'b1);
        end
    end

    task automatic report(input string name, input string clock, input int edges, input int unknown, input int high, input string rule);
        if (edges > 0 && unknown == 0 && high == 0) begin
            $display("PASS %s: known and low at all %0d %s edges after the resets (%s)", name, edges, clock, rule);
        end else begin
            $display("FAIL %s: unknown at %0d and high at %0d of %0d %s edges after the resets (%s)",
                     name, unknown, high, edges, clock, rule);
        end
    endtask

    // POWER-UP
    initial begin
        watching = 1'b0;
        resets_n = 1'b0;
        repeat (RESET_CYCLES) @(posedge cfg_clk);
        @(negedge cfg_clk);
        resets_n = 1'b1;
        watching = 1'b1;
        repeat (WATCH_CYCLES) @(posedge cfg_clk);
        watching = 1'b0;

        report("soc_out_advance", "fabric_clk", fabric_edges, advance_unknown, advance_high, "low while the fabric is held");
        report("soc_out", "fabric_clk", fabric_edges, soc_unknown, soc_high, "0 while the fabric is held");
        report("ring_out_valid", "cfg_clk", cfg_edges, valid_unknown, valid_high, "no command was sent");
        report("tdo", "cfg_clk", cfg_edges, tdo_unknown, tdo_high, "the TAP is in Test-Logic-Reset");
        $display("RESET X DONE");
        $finish;
    end

endmodule
