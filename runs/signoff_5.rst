Block RAM test points: layout, whole sign-off and scan coverage
================================================================

The scan fault simulation of the final netlists left the spine at 68.59%
stuck-at coverage, against the usual 95% aim of a hand-off: 26.63% of its
collapsed faults sat in front of the eight register files, which scan does
not observe, or behind their read data, which scan does not set (design
review row S9). This pass adds two test points to each block RAM wrapper,
lays the top out again, and signs both levels off in whole runs on one
commit, 964b554. The tile's design files are unchanged, so its layout is
the one of signoff-4 and clean-1.

The change
----------

In ``rtl/top/bram_macro.sv`` (commit 5904618), active only with
``test_mode`` set:

* an 8-bit observation register takes the XOR fold of the 88 bits at the
  register file's input pins (write and read enables, both addresses, the
  write data and the byte mask); in functional mode it holds;
* the read data, and the BIST compare, take that register repeated eight
  times in place of the register file's read data.

The register is scanned like every other flop, so it observes the logic in
front of the memory and sets the logic behind it. The functional
constraints and the flow hold ``test_mode`` at 0, so the functional paths
gain one multiplexer on the read data and one more load on each memory
input. Sign-off's count of the spine's synthesized cells grew from 14,432
to 15,785 (planned 17,000), the registers from 3,129 to 3,193, and the
top's chains from 1,598 to 1,603 flops to 1,600 to 1,605.

A first version took the read data from the write data XOR the register,
which sets every read data bit on its own. Its routed top missed setup by
48 ps at the register files' write enables (``g_bram[2].u_bram.u_macro/wen_in``),
and the ECO stage left -20.4 ps at ``u_spine.down_link_q[78]``, since the
64 more XOR cells a register file crowd its input pins. It was dropped for
the version above, whose routed layout needed no ECO change
(``ECO: no setup or hold miss, the routed layout passes unchanged``).

Runs on commit 964b554
----------------------

Both layouts were built with 8 threads; both runs at ``-j 6``.

::

    tile  PASS  record       16 of 16 items passed, 0 s
          figures: bench_le_evals_per_cycle=1024 synth_cells=24815
                   die_area_um2=9032.6 cell_area_um2=4329.7 power_mw=4.9544
                   setup_slack_ns=0.031208 hold_slack_ns=0.003658
          SIGNOFF PASS efpga_tile: 28 passed; not applicable: frozen,
                macros, antenna, rebuilt, levels, faults

    top   PASS  slack        105 of 105 items passed, 1425 s
          PASS  ir           2 of 2 items passed, 1939 s
          PASS  mutants      2 of 2 items passed, 2337 s
          PASS  drc          3 of 3 items passed, 2691 s
          PASS  levels       1 of 1 items passed, 0 s
          PASS  goals        5 of 5 items passed, 0 s
          PASS  faults       4 of 4 items passed, 18 s
          N/A   record       17 figures were written to runs/signoff.csv,
                not compared
          figures: bench_le_evals_per_cycle=1024 bench_tile_hop_cycles=1
                   bench_cross_tile_cycles=4 bench_bist_cycles=1684
                   synth_cells=15785 die_area_um2=1.1008e+05
                   cell_area_um2=4023.4 wire_length_um=4.0259e+05
                   power_mw=66.924 setup_slack_ns=0 hold_slack_ns=0.005369
          SIGNOFF PASS efpga_top: 31 passed; not applicable: frozen,
                antenna, record

Against signoff-4, the top's cell area rose from 3,855.6 to 4,023.4 um2,
power from 66.7 to 66.9 mW, and IR drop stayed at 1.13% on VDD and 0.99%
on VSS. Hold fell from +16.7 to +5.4 ps: the worst path is now a shift
from ``u_spine.u_segment_b.config_q[53][3]`` to
``u_spine.u_segment_a.config_q[53][0]`` at FF, between the two segments'
gated trees (39 ps apart at the two flops, 8 ps of uncertainty), which the
ECO stage, seeing no miss, left as routed. Setup reads 0 at the lockup
latches, as before.

Mutants
-------

The top's run caught 29 of 30 mutants and 18 of 20 in control. Sign-off's
own proof of the survivors again stopped (``yosys exited with -9``). Two
survivors are those of signoff-4, proven equivalent by ``make
check-mutant-equivalence``. The third is new, in the test points:

::

    note: survivor 96 (control): rtl/top/bram_macro.sv:93:
          u_jtag_tap.test_mode stuck at 0 as the condition of
          'observe_q <= observe_fold;', in the logic of
          g_bram[4].u_bram.observe_q

It keeps block RAM 4's observation register from capturing in test mode.
That shows only in a scan capture, and the RTL that the bench runs has no
scan chains, so no bench run can see it; in functional mode the design and
the mutant are the same. It is not equivalent, and the production scan
test catches it on the netlist: a copy of the final top netlist in which
each of block RAM 4's eight observation flops takes its own output as its
data (the mutant's behaviour in test mode) fails the replay of the top's
tester file,

::

    NOTE efpga_top mismatch at cycle 6534, unload of pattern 1.2,
         scan_out[22] bit 75: expected 1, observed 0
    FAIL efpga_top replay: 636804 cycles, 20300952 bits compared,
         1560 mismatches, 85.2 s

where the unchanged netlist has none. That copy was written by a one-off
edit of the netlist, which is not committed; the bench's weakness, that
it cannot reach the test points, is listed. The same edit is now a
committed case, ``make scan-replay-observe-hold``, which writes the copy
with ``scripts/netlist_edit.py`` from the final netlist and passes only if
the replay fails on it (release 1.1, run record "Release 1.1").

The top's run used ``--record``, since the change moves its figures past
sign-off's 2% record tolerance (15,801 cells against 14,432), so its
``record`` check is not applicable and ``runs/signoff.csv`` holds its
figures from this run on. The tile's figures are those of signoff-4, and
its ``record`` passed.

Pictures
--------

``runs/efpga_top_routed.png`` is the routed top of this commit (the flow's
final picture of 964b554's layout, scaled to 1,000 pixels wide).
``runs/efpga_tile_routed.png`` stays the tile's layout of 67942b1, which
this run signed off unchanged.

Own checks on the final netlists of 964b554
--------------------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, 5 modes, SS and FF
     - 36 of 36; setup met, hold +6 ps at FF and +17 ps at SS; the tiles'
       test-mode pin skew at most 39.5 ps at FF and 59.3 ps at SS against
       75 (was 53 and 73.7)
   * - scan shift
     - 48 of 48
   * - four-state reset
     - 8 of 8
   * - BIST on the netlist, BIST vectors
     - 3 of 3; 111 ``tdo`` bits as expected, 1,555 cycles
   * - SLVT share
     - 0%; LVT 10.9% of the spine's 32,055 cells, 7.7% of all 251,471
   * - hand-off views against the routed top
     - 146 of 146 arcs within 2 ps
   * - IR split
     - 0.061% + 1.130% = 1.191% against 2.4%
   * - settling rule, mutant equivalence
     - 10 of 10; 4 of 4
   * - scan replay of the top
     - 636,804 cycles, 20,300,952 bits compared, 0 mismatches, 113 s
   * - flipped-bit replay of the top (``make scan-replay-flip``, at
       185e205 on the same netlists)
     - ``PASS efpga_top flip: bit 0 of scan_out[3] flipped in the last
       unload, reported as the one mismatch``
   * - chain lists
     - ``handoff/scan`` written again (commit 964b554) and matching the
       netlist

Scan coverage
-------------

``make scan-coverage`` on the new netlists:

::

    RESULT efpga_top: spine (the top's own cells), 392 capture patterns and
           2 flush patterns, 219084 faults, 140504 collapsed
    RESULT efpga_top:    8166   5.81%  untestable in one capture cycle: the
           SAT miter is unsatisfiable
    RESULT efpga_top:     741   0.53%  unobservable: reaches only
           register-file inputs, which scan does not observe
    RESULT efpga_top:     531   0.38%  blocked by unknown register-file outputs
    RESULT efpga_top: coverage 125681 of 140504 = 89.45% (all faults
           simulated); 96.62% of the 130083 testable ones
    FAIL efpga_top: coverage 89.45% against 95%
    RESULT efpga_tile: coverage 190017 of 194481 = 97.70% (all faults
           simulated); 99.78% of the 190439 testable ones

The faults at the register files fell from 26.63% to 0.91% of the spine's,
and the spine's coverage rose from 68.59% to 89.45%. It stays below 95%
(pending row ``scan-coverage``). The largest class left, 5.81% proven
untestable with one capture pulse, grew from 2.61%: the test point repeats
one 8-bit register over the 64 read data bits, so logic that needs two bits
of one byte lane to differ is not tested. A wider register, or the write
data version above with its timing mended, would reach further.

``make scan-fault-confirm`` on the new top netlist and patterns (run at
185e205, on the netlists of 964b554; a first attempt beside the sign-off
runs was stopped after 9 of its 20 samples, without a verdict):

::

    PASS efpga_top _28762_/Y stuck at 1 (unobserved), forced: no mismatch,
         as stated, 77.0 s
    NOTE efpga_top: the replay agrees on 10 of 10 detected and 10 of 10
         undetected samples; it resolves an unknown difference of the
         generator to a wrong bit in 0 and 0 of them
    fault_confirm: 20 checks, 0 failed

Not run
-------

* ``signoff run --release`` was not run on this commit; release 1.0 stays
  commit e26d92f, without the test points.
* ``make signoff`` from a clean checkout was run on 3bc0a79 (clean-1), not
  on this commit.
