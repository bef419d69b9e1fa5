Clean checkout: make signoff, and the last answers of closure
==============================================================

Run clean-1 is ``make THREADS=8 SIGNOFF_JOBS=6 signoff`` in a fresh clone
of commit 3bc0a79 with an empty ``build/``, on this machine (15 cores,
48 GB). It built both levels from synthesis to GDS, wrote the hand-off
views, ran the whole sign-off of the tile and then of the top, and then the
project's own checks. The design files of 3bc0a79 (RTL, bench,
constraints, flow, sign-off configuration and hand-off views) are those of
7e73d63, on which signoff-4 ran.

Time and verdicts
-----------------

.. list-table::
   :header-rows: 1

   * - part
     - time
     - outcome
   * - ``make final`` and ``make handoff``, both levels to GDS
     - 11 min
     - final DEF, netlists and parasitics of both levels byte for byte
       those of signoff-4's layouts; the tile's timing views and the
       top's abstract too
   * - ``signoff run signoff/efpga_tile.toml -j 6``
     - 27 min
     - SIGNOFF PASS, 28 passed
   * - ``signoff run signoff/efpga_top.toml -j 6``
     - 53 min
     - SIGNOFF PASS, 32 passed
   * - ``make own-checks``
     - 19 min
     - all passed
   * - whole ``make signoff``
     - 109 min 53 s (``time``: real 109m53s, user 486m17s)
     - passed

The summary lines of the two sign-off runs:

::

    tile  PASS  mutants      2 of 2 items passed, 1643 s
          PASS  goals        2 of 2 items passed, 0 s
          PASS  record       16 of 16 items passed, 0 s
          figures: bench_le_evals_per_cycle=1024 synth_cells=24815
                   die_area_um2=9032.6 cell_area_um2=4329.7 power_mw=4.9544
                   setup_slack_ns=0.031208 hold_slack_ns=0.003658
          SIGNOFF PASS efpga_tile: 28 passed; not applicable: frozen,
                macros, antenna, rebuilt, levels, faults
    top   PASS  levels       1 of 1 items passed, 0 s
          PASS  goals        5 of 5 items passed, 0 s
          PASS  faults       4 of 4 items passed, 15 s
          PASS  record       19 of 19 items passed, 0 s
          figures: bench_le_evals_per_cycle=1024 bench_tile_hop_cycles=1
                   bench_cross_tile_cycles=4 bench_bist_cycles=1684
                   synth_cells=14432 die_area_um2=1.1008e+05
                   cell_area_um2=3855.6 power_mw=66.729 setup_slack_ns=0
                   hold_slack_ns=0.016667
          SIGNOFF PASS efpga_top: 32 passed; not applicable: frozen, antenna

``record`` passed in both runs: every main figure lies within sign-off's
2% of ``runs/signoff.csv``, which holds signoff-4's figures. The figures
are in fact equal to signoff-4's, since the layouts are.

The own checks' summary lines, on the rebuilt final netlists:

::

    flat_timing: 36 checks, 0 failed (parasitics build/efpga_top/final.spef,
                 parasitics build/efpga_tile/final.spef, propagated clocks)
    scan_shift: 48 checks, 0 failed
    reset_x: 8 checks, 0 failed
    bist_netlist: 3 checks, 0 failed
    vt_share: 3 checks, 0 failed
    ir_split: 3 checks, 0 failed
    check_views: 146 checks, 0 failed
    PASS netlist bist_cycles: 1555 fabric_clk cycles from the start request
         to done, under 3000; the vectors wait 3010, 94% more
    PASS efpga_tile replay: 877035 cycles, 14083971 bits compared, 0 mismatches
    PASS efpga_top replay: 854428 cycles, 27242416 bits compared, 0 mismatches
    own-checks: all passed

Flat timing gives the same margins as at signoff-4: hold +9 ps at FF and
+33 ps at SS; the widest tile pin skew is 73.7 ps at SS (tile 2) against
the 75 ps budget.

Surviving mutants, proven
-------------------------

The top's whole run again leaves two mutants alive (29 of 30 and 19 of 20),
and sign-off's own proof of them again stopped (``survivors were not tried
for equivalence: yosys exited with -9``). ``make
check-mutant-equivalence`` now proves both equivalent, with synthesis of a
copy of the RTL that carries the mutation and an equivalence proof of that
netlist against the unchanged RTL
(``tests/cases/mutant_equivalence/cases.toml``):

.. list-table::
   :header-rows: 1

   * - survivor
     - proof
   * - ``ring_controller.sv:173``: bit 0 of the LOAD code inverted in the
       logic of ``refuse``
     - equivalent at the ring controller's own ports, from any power-up
       (every power-up of the mutant acts as one of the design)
   * - ``bist_sequencer.sv:192``: the warm-up test inverted in the logic
       of ``element``
     - equivalent from ``fabric_reset`` at the sequencer's ports as the
       block RAMs see them (write address, data and mask while the write
       enable is high, read address while the read enable is high,
       expected data while the compare is valid:
       ``tests/cases/mutant_equivalence/bist_port_view.sv``); at the
       sequencer's raw ports it differs, on the write data pins while the
       write enable is low, as the run record of signoff-4 argued
   * - a copy that answers an unknown command without the refused bit
     - found different, as it must be
   * - the warm-up mutant at the sequencer's raw ports
     - found different, as it must be

The mutated copies are written by hand, each giving the named signal its
own copy of the mutated logic, since a sign-off mutant acts only in the
logic of one signal. The proofs took 20 s together.

The settling rule of the ring controller
----------------------------------------

A probe of the bench had found that a ring controller which frees the
fabric after one quiet cycle instead of four is caught by no bench run.
The controller now has a unit bench of its own
(``tests/settle/ring_settle_tb.sv``, ``make check-settle``). It drives the
controller's ports with a random host (commands, loads and readbacks, with
answers awaited, raced or ignored), random ``cfg_reset`` pulses and a fabric
whose acknowledges follow after random delays and stay up through BIST
windows, and asserts with its own cycle count that the ring shifts only
while the fabric is held or stopped, as acknowledged, and that the fabric
is freed at least 4 ``cfg_clk`` cycles after the last shift.

What it showed:

* The plan said that the clock restarts at least 4 cycles after the last
  shift. In a readback under both a hold and a stop, the pending restart
  comes as the readback begins, since it waits only for the hold
  acknowledge and the quiet count: the first run stopped with ``clock
  restart 0 cycles after the last shift``. The fabric is held and
  acknowledged then, as during a load, so its flops take their reset value.
  The plan and interface now state the rule as the design keeps it (design
  review row S8); the design is unchanged.
* Two parts of the controller each keep the 4 cycles alone. With both, the
  fabric is freed 5 cycles after the last shift at the earliest. With the
  settling count cut to one quiet cycle, or with it ignored at RUN, the
  flush of command bytes sent before an answer still keeps the fabric
  until 4 cycles after the shift; with the flush removed, the count does.
  Both copies pass the bench, so the probe's mutant is equivalent with
  respect to the rule and only its margin shrinks. A copy with both
  removed fails (``fabric free 3 cycles after the last shift``), as does a
  copy whose readback ignores the hold and stop (``shift with the fabric
  neither held nor stopped``), and a copy that restarts the clock without
  the hold acknowledge; the check runs the first two on every run.

``make check-settle`` on commit aa27576, four seeds of 200,000 cycles:

::

    PASS seed1 rule: no shift with the fabric free, and the fabric freed at
         least 4 cycles after the last shift (closest 5)
    PASS seed1 exercise: 59 restarts and 208 releases within 12 cycles of a
         shift (each needs 20)
    ...
    PASS bad_readback_unprotected: the bench fails on it (rule: 1641 violations)
    PASS bad_settle_one_cycle_no_flush: the bench fails on it (rule: 6 violations)
    settle: 10 checks, 0 failed

Not run
-------

* ``signoff run --release`` was not run again: its inputs are those of
  the release runs at e26d92f.
* The two new checks ran at the commits that added them, not inside
  clean-1, whose own checks are those of 3bc0a79.
