// Drives a pseudo-random pattern into every scan chain and checks what leaves.
`timescale 1ps/1ps
module scan_checker #(
    parameter int CHAINS = 16,
    parameter int PERIOD_PS = 5000,
    parameter int EXTRA_BITS = 64,
    parameter int MAX_CYCLES = 4096
) (
    output logic              clock,
    output logic [CHAINS-1:0] scan_in,
    input  logic [CHAINS-1:0] scan_out
);

    bit sent [CHAINS][MAX_CYCLES];

    initial begin
        clock = 1'b0;
    end

    // Each line of the chains file holds a chain's flop count times two,
    // plus one if the chain inverts. A chain of n flops shows its first
    // known bit before the (n+1)th rising edge, since the flops start unknown.
    task automatic run(input string chains_file, output int failures);
        logic [31:0] expected [CHAINS];
        int          length [CHAINS];
        bit          inverted [CHAINS];
        int          first_known [CHAINS];
        int          matched [CHAINS];
        int          wrong [CHAINS];
        int          unknown [CHAINS];
        int          first_wrong [CHAINS];
        logic [31:0] state [CHAINS];
        int          longest;
        int          cycles;

        failures = 0;
        expected = '{default: 'x};
        $readmemh(chains_file, expected);
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if ($isunknown(expected[chain])) begin
                $display("FAIL chain %0d: no length in %s", chain, chains_file);
                failures++;
                continue;
            end
            length[chain] = expected[chain] >> 1;
            inverted[chain] = expected[chain][0];
            longest = length[chain] > longest ? length[chain] : longest;
            first_known[chain] = -1;
            matched[chain] = 0;
            wrong[chain] = 0;
            unknown[chain] = 0;
            first_wrong[chain] = -1;
            state[chain] = 32'h2545F491 ^ (chain * 32'h9E3779B9);
        end
        if (failures > 0) begin
            return;
        end
        cycles = longest + EXTRA_BITS;
        if (cycles > MAX_CYCLES) begin
            $display("FAIL chains: %0d shifts exceed the bench's %0d", cycles, MAX_CYCLES);
            failures++;
            return;
        end

        // SHIFT
        for (int cycle = 0; cycle < cycles; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                state[chain] ^= state[chain] << 13;
                state[chain] ^= state[chain] >> 17;
                state[chain] ^= state[chain] << 5;
                sent[chain][cycle] = state[chain][0];
                scan_in[chain] = state[chain][0];
            end
            #(PERIOD_PS / 2);

            // Outputs are read at the edge, before the registers change.
            clock = 1'b1;
            for (int chain = 0; chain < CHAINS; chain++) begin
                if ($isunknown(scan_out[chain])) begin
                    if (cycle >= length[chain]) begin
                        unknown[chain]++;
                    end
                    continue;
                end
                if (first_known[chain] < 0) begin
                    first_known[chain] = cycle;
                end
                if (cycle >= length[chain]) begin
                    if (scan_out[chain] === (sent[chain][cycle - length[chain]] ^ inverted[chain])) begin
                        matched[chain]++;
                    end else begin
                        first_wrong[chain] = first_wrong[chain] < 0 ? cycle : first_wrong[chain];
                        wrong[chain]++;
                    end
                end
            end
            #(PERIOD_PS / 2);
            clock = 1'b0;
        end

        // RESULTS
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (first_known[chain] == length[chain] && wrong[chain] == 0 && unknown[chain] == 0) begin
                $display("PASS chain %0d: %0d flops, %s, first known bit after %0d shifts, %0d bits matched",
                         chain, length[chain], inverted[chain] ? "inverting" : "not inverting",
                         first_known[chain], matched[chain]);
            end else begin
                $display("FAIL chain %0d: %0d flops, %s expected; first known bit after %0d shifts, %0d bits matched, %0d wrong from shift %0d, %0d unknown",
                         chain, length[chain], inverted[chain] ? "inverting" : "not inverting",
                         first_known[chain], matched[chain], wrong[chain], first_wrong[chain], unknown[chain]);
                failures++;
            end
        end
    endtask

endmodule
