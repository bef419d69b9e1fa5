Top control repairs, new top layout and power at the peak workload
===================================================================

Five faults in the top's control logic were found at the ports and in the
structure of the RTL (design review rows S23 to S27): the block RAM user
enable left the hold one edge before ``soc_out_advance``, a BIST start
needed a ``tck`` edge after Update-DR, ``fabric_rst_n`` let a held start
request start a second test, a refused start could be captured with done
at 0, and the reset synchronizers set their output straight from the pin,
so the synchronous logic behind them could take an assertion at two edges.
All five were mended in one change of the top's RTL (commit 1872a68), with a
bench test for each of the first four that fails on the previous RTL and a
netlist check for the fifth, and the top was laid out again. At the same
time sign-off's power and IR checks were moved from the whole workload run
to its peak window. The tile's RTL and layout are unchanged.

Tests against the previous RTL
------------------------------

Each test was run on the RTL before commit 1872a68 and after it, in the
simulator and through sign-off's bench.

.. list-table::
   :header-rows: 1

   * - fault
     - check
     - previous RTL
     - repaired RTL
   * - block RAM enable at the release
     - bench ``bram_hold_release``
     - 19 errors (soc_out shows word 0 in place of the held read data)
     - pass
   * - start with ``tck`` parked
     - bench ``bist_start_idle_tck``
     - 4 errors (``bist_busy`` never rises)
     - pass
   * - restart after ``fabric_rst_n``
     - bench ``bist_reset_restart``
     - 171 errors (a whole test runs after the reset, every word zero)
     - pass
   * - refused captured with done 0
     - bench ``bist_refused_capture``
     - 1 error
     - pass
   * - reset assertion order
     - ``make check-reset-reach``
     - fails on the synthesized netlist: ``fabric_rst_n`` reaches 102
       endpoints, ``cfg_rst_n`` 43
     - passes on the synthesized and final netlists

Sign-off allows twelve bench runs, so the bench now runs several tests in
one run, each after a full reset of the bench (commit 9e901b9). Both
combined runs fail on the previous RTL with the same errors as the tests
run alone. The ``bist`` test also asserts ``fabric_rst_n`` ahead of the
second and the third edge after acceptance, the two ends of the warm-up
rule, and checks every word after each.

First layout (repair-1)
-----------------------

The first whole run of the top on the new layout failed four checks, each
mended before the final layout:

* ``exceptions``: the constraints were edited while the run read them, so
  its line numbers were stale. The run on the final layout passes.
* ``slack``, ``bist`` mode at SS: -229 ps over 95 endpoints, from
  configuration flops to the register files' write data. The new synthesis
  keeps a consensus term in the BIST's write-data multiplexer, which the
  crossing bound of one ``fabric_clk`` period then timed. The ``bist``
  constraints now bound these paths as the functional mode does (design
  review S28).
* ``clocks``: 64.9 ps of clock slew at TT on 6 flops of ``g_bram[3]``,
  against 60. Both clock pins of the register file (25 fF each) hung on
  the same BUFx12f leaf. The tree step now hangs them on two leaves (S29).
* ``ir``: 3.32% on both rails against 2.0%, with the tiles counted at no
  power, since their run was not in sign-off's default folder.

Before the run, the scan stitch had ended chain 3 on the first stage of
``u_fabric_reset_sync``, which is now a scan flop. The top's settings name
``fabric_rst_n`` and ``cfg_rst_n`` as asynchronous inputs, and the stitch
treats a flop fed from them as a synchronizer's first stage.

Runs on the final layout (signoff-7)
------------------------------------

Both layouts were built with 8 threads from the design files of commit
5b219f4, and both runs ran at ``-j 6``. The tile's run ran on the files of
commit 2076be7, whose bench differs from the final one only in tests that
the tile does not run. On commit 9e901b9 the tile's ``design``, ``bench``
and ``coverage`` checks were run again alone and pass (14, 6 and 3 items);
its mutants and gate-level runs were not repeated on that bench. The top's
run ran on commit 9e901b9.

::

    tile  PASS  power        4 of 4 items passed, 1319 s
          PASS  ir           2 of 2 items passed, 1378 s
          figures: power_mw=8.9873 setup_slack_ns=0.031208
                   hold_slack_ns=0.003658
          SIGNOFF PASS efpga_tile: 27 passed

    top   PASS  bench        17 of 17 items passed, 3371 s
          PASS  slack        105 of 105 items passed, 3148 s
          PASS  power        5 of 5 items passed, 3323 s
          PASS  clocks       49 of 49 items passed, 3807 s
          OPEN  ir           0 of 2 items passed, 4116 s
                fail drop/VDD: 3.4181 % (at most 2), 23.9 mV at load_slew15425 (62.694, 129.87)
                fail drop/VSS: 3.4047 % (at most 2), 23.8 mV at load_slew15432 (62.694, 130.14)
          PASS  mutants      2 of 2 items passed, 4545 s
          PASS  drc          3 of 3 items passed, 4846 s
          figures: power_mw=147.04 setup_slack_ns=0 hold_slack_ns=0.022224
                   synth_cells=16680 bench_bist_cycles=1633
          SIGNOFF OPEN efpga_top (not signed off): 30 passed; open: ir

The router's ECO stage inserted one delay cell ahead of the ``cfg_clk`` pin
of tiles 6 and 7 and 1,921 hold buffers at a 22 ps margin
(``After the ECO: worst setup -0.0 ps, worst hold 22.5 ps``), with no
router marker. The flow has no ECO or metal-change patch of its own.

.. list-table::
   :header-rows: 1

   * - figure
     - release-1.1 (whole run)
     - signoff-7 (peak window)
   * - tile power at TT
     - 4.95 mW
     - 8.99 mW
   * - tile static drop
     - 0.061%
     - 0.23% / 0.21%
   * - macro power at TT
     - 67.3 mW
     - 147.0 mW
   * - top static drop, VDD / VSS
     - 1.13% / 1.00%
     - 3.42% / 3.40% (limit 2.0%)
   * - both levels together
     - 1.193%
     - 3.65% (limit 2.4%)
   * - top hold at FF
     - +22.0 ps
     - +22.2 ps
   * - top cells synthesized
     - 16,648
     - 16,680
   * - BIST cycles in the bench
     - 1,684
     - 1,633

The power is measured over the last uninterrupted stretch of the workload
case, 94,628 to 94,745 ns of the run, about 100 edges at which every element
toggles and every block RAM reads and writes. In release-1.1 the whole run
was counted, in which the fabric toggles for about 0.25% of the time. The
top's 147 mW are the eight tiles at 8.99 mW each from the tile's own run,
27.8 mW of the spine's cells, and 47.4 mW of register files (their
Liberty view's 37.8 mW and the specification's 1.2 mW each).

The top's drop misses its limit. It lies in the spine's band, 9 to 24 mV,
worst at x 60 to 90 um and 240 to 270 um in the middle rows of the spine,
while the tiles' area stays under 6 mV. The spine's cells and register
files draw about 2.9 W/mm2 there, through the spine's own straps between
the register-file pairs. The grid was sized on the whole-run power. It is
listed in ``signoff/pending`` and was not mended in this pass.

Own checks on the final netlists
--------------------------------

All pass on the final files of commit 5b219f4, except the IR split, which
fails with the top's miss: flat timing (setup met, hold +9 ps at FF and
+34 ps at SS, tile pin skew at most 39.6 ps at FF and 66.8 ps at SS
against 75), scan shift, four-state reset, reset reach, BIST on the
netlist (1,557 cycles from the start request to done), SLVT share (0%;
LVT 9.1% of all cells), hand-off views (146 of 146 arcs), the scan replay
of both levels (no mismatch), the flipped bit, IDCODE and observation-hold
cases, the BIST vectors' IDCODE case and the mutant equivalence proofs
(4 of 4). The spine's stuck-at coverage is 90.24% of 148,045 collapsed
faults (macro 97.06%), still below the usual 95% aim. ``make
scan-fault-confirm`` was not run again.

::

    ir_split: FAIL tile and top: 0.228% + 3.418% = 3.646% at the peak workload (limit 2.4%, 3% at 1.25 times it)
