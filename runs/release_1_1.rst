Release 1.1
===========

Release 1.1 of Cesme-EFPGA is commit 9013882, on which both release runs
below ran. Its design files equal those of 9bbae4f, where the block RAM's
control register was moved onto the write data, apart from the bench
(2cc81b8), which now reaches the test points, and the recorded figures of
the top (1a963d0). Later commits add records and documents only.

Against release 1.0 (e26d92f) the top changes in three ways. Each block RAM
wrapper has two test points, active only with ``test_mode`` set: an 8-bit
observation register that takes the XOR fold of the register file's input
pins, and a 64-bit control register that takes the write data at every
``fabric_clk`` edge and, in test mode, stands in for the read data with its
low byte XOR the observation register. The TAP answers IDCODE
``0x2CE51001`` (version 2), where release 1.0 answers ``0x1CE51001``, since
the test points change the scan capture responses. The tester file and the
BIST vectors read IDCODE first and stop at that read on a part of the
other release. The tile is unchanged.

The layout
----------

``make THREADS=8 final`` built both levels from an empty ``build/`` in
16 min 22 s. The top's synthesis gives 16,664 cells (16,648 of its own),
3,705 registers and 39,259.2 um2, placement 74.8% of the core, and the ECO
stage raises the worst hold from 8.9 to 22.6 ps with 0 router DRC markers:

::

    Router DRC markers after the ECO: 0
    After the ECO: worst setup -0.0 ps, worst hold 22.6 ps

The tile's synthesis gives 24,815 cells, 6,017 registers and 3,610.1 um2,
as in release 1.0. No hash of release 1.0's tile files was kept, so "the
same layout" rests on these figures, on the tile's chain list in
``handoff/scan``, which ``make scan-chains`` wrote again without a change,
and on the tile's sign-off figures below, which equal signoff-4's.

The top's figures move past sign-off's 2% record tolerance (16,648 own
cells against 15,785 in signoff-5), so two partial runs with
``--record`` (``--only size,placement,routing,power,slack,exceptions`` and
``--only bench,power,constrained``) renewed them before the release runs
(1a963d0):

::

    PASS  size         2 of 2 items passed, 56 s
    PASS  placement    4 of 4 items passed, 295 s
    PASS  slack        105 of 105 items passed, 840 s
    PASS  routing      6 of 6 items passed, 1232 s
    PASS  exceptions   3 of 3 items passed, 1690 s
    PASS  constrained  40 of 40 items passed, 1770 s
    figures: synth_cells=16648 cell_area_um2=4443 wire_length_um=4.059e+05
             hold_slack_ns=0.022032 exceptions=94 excepted_endpoints=19230
             timed_endpoints=46020

Its power figure was not taken. Without the tile's own sign-off report on
this machine the partial run counted no power for the eight tiles and gave
27.67 mW, so ``runs/signoff.csv`` keeps signoff-5's 66.924 mW for the
top's power, and the release run compared its own figure against it.

Runs behind the release
-----------------------

.. list-table::
   :header-rows: 1

   * - run
     - command
     - commit
     - time
     - verdict
   * - release-1.1, tile
     - ``signoff run signoff/efpga_tile.toml -j 4 --release``
     - 9013882
     - 73 min, beside the clean checkout's build
     - SIGNOFF PASS, 28 passed, ``record`` 16 of 16
   * - release-1.1, top
     - ``signoff run signoff/efpga_top.toml -j 6 --release``
     - 9013882
     - 89 min; alone on the machine but for the first 27 min, when the
       clean-3 checkout's ``make final`` ran beside it
     - SIGNOFF PASS, 32 passed, ``record`` 19 of 19, the five release-only
       memory faults each caught by the bench
   * - clean-3
     - ``make THREADS=8 SIGNOFF_JOBS=6 signoff`` in a fresh clone with an
       empty ``build/`` and an empty ``HOME``
     - 9013882
     - ``make final`` about 25 min beside the top's release run, then 191
       min alone
     - both layouts byte for byte those of the release runs; both levels
       SIGNOFF PASS (28 and 32 passed, ``record`` 16 of 16 and 19 of 19);
       own checks all passed
   * - clean-2
     - ``make THREADS=8 SIGNOFF_JOBS=6 signoff`` in a fresh clone with an
       empty ``build/`` and an empty ``HOME``
     - 9013882
     - ``make final`` 19 min 39 s; the tile's whole run 58 min
     - final DEF, netlist and parasitics of both levels byte for byte those
       of the release runs; the tile SIGNOFF PASS, 28 passed, ``record`` 16
       of 16; the top's run and the own checks did not run (below)

The last lines of the runs:

::

    tile  PASS  mutants      2 of 2 items passed, 4121 s
          PASS  record       16 of 16 items passed, 0 s
          figures: bench_le_evals_per_cycle=1024 synth_cells=24815
                   die_area_um2=9032.6 core_area_um2=8230.1
                   cell_area_um2=4329.7 wire_length_um=1.0579e+05
                   power_mw=4.9544 period_ns=1.176 setup_slack_ns=0.031208
          SIGNOFF PASS efpga_tile: 28 passed; not applicable: frozen,
                macros, antenna, rebuilt, levels, faults
    top   PASS  slack        105 of 105 items passed, 2647 s
          PASS  ir           2 of 2 items passed, 3496 s
          PASS  routing      6 of 6 items passed, 3724 s
          PASS  mutants      2 of 2 items passed, 4483 s
                note: survivors were not tried for equivalence: yosys
                      exited with -9
          PASS  drc          3 of 3 items passed, 5302 s
                note: the deck ran on 233 of the die's 1161 windows
          PASS  levels       1 of 1 items passed, 0 s
          PASS  goals        5 of 5 items passed, 0 s
          PASS  faults       5 of 5 items passed, 28 s
          PASS  record       19 of 19 items passed, 0 s
          figures: bench_le_evals_per_cycle=1024 bench_tile_hop_cycles=1
                   bench_cross_tile_cycles=4 bench_bist_cycles=1684
                   synth_cells=16648 die_area_um2=1.1008e+05
                   cell_area_um2=4443 wire_length_um=4.059e+05
                   power_mw=67.305 setup_slack_ns=0 hold_slack_ns=0.022032
                   timed_endpoints=46020 exceptions=94
                   excepted_endpoints=19230
          SIGNOFF PASS efpga_top: 32 passed; not applicable: frozen,
                antenna

The tile's figures equal those of signoff-4 and release 1.0 (setup +31.2
ps at SS, hold +3.7 ps at FF, 4.954 mW, IR drop 0.061%). The top's power,
67.305 mW, lies within sign-off's record tolerance of the recorded
66.924 mW, so ``record`` passed without a new figure; its IR drop is
1.132% on VDD (7.92 mV) and 0.996% on VSS. The out-of-memory killer took
the mutants check's two proof processes, as in the partial runs, and the
check passed on its caught counts (29 of 30, 19 of 20).

The first release run of the top was lost. It had passed 17 checks in
2,425 s (slack 105 of 105, corners, electrical, parasitics, macros, bench,
coverage, rtl, crossings, lvs, grid, equiv, placement, design, structure,
size, rebuilt) when the kernel's out-of-memory killer stopped its sign-off
process:

::

    Out of memory: Killed process 9930 (python3) total-vm:15549052kB,
    anon-rss:10714436kB

Its mutants check had already lost both of its large synthesis processes
for memory (17.6 and 32.5 GB), and the clean checkout's top run, started
beside it, then brought its own. The clean checkout's run was stopped so
that the release run could run again alone, which is the run in the table.
A top run of sign-off needs the machine to itself, since sign-off's
process holds about 13 GB and its two synthesis processes for the
mutants' proof would take about 55 GB more.

A third clean clone of 9013882 (clean-3) then ran ``make THREADS=8 final``
beside the top's release run, with its processes marked to be killed
first for memory. The killer took its router once, in the top's ECO stage,
and ``make`` went on from that stage in 6 min 5 s. Its final DEF, netlist
and parasitics of both levels equal the release runs' byte for byte. Once
the release run had ended, ``make THREADS=8 SIGNOFF_JOBS=6 signoff`` ran
alone there with an empty ``HOME`` and ended in 191 min with exit code 0:
the hand-off views, the tile's whole run (55 min), the top's (89 min) and
the own checks (38 min), each as in the working checkout:

::

    SIGNOFF PASS efpga_tile: 28 passed; not applicable: frozen, macros,
          antenna, rebuilt, levels, faults
    SIGNOFF PASS efpga_top: 32 passed; not applicable: frozen, antenna
    flat_timing: 36 checks, 0 failed
    check_views: 146 checks, 0 failed
    efpga_top replay: 1253801 cycles, 40020637 bits compared, 0 mismatches
    own-checks: all passed

Both runs' figures equal those of the release runs, and ``record`` passed
at both levels (16 of 16, 19 of 19). Clean-1, on release 1.0's design
files, took 110 minutes in all (tile 27, top 53, own checks 19). Here
the own checks also write and replay the tester files and the IDCODE and
observation-hold cases, and the bench, which both levels' runs use, has
the test-point cases. Where the two sign-off runs' extra time goes was
not measured check by check.

Own checks and test runs
------------------------

These ran one by one in the working checkout, on the final files of the
layout above, which equal those that the clean checkout of 9013882 built.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-flat-timing``
     - 36 of 36; hold +9 ps at FF and +34 ps at SS; tile pin skew at most
       41.4 ps at FF and 65.2 ps at SS against 75 ps
   * - ``check-scan-shift``
     - 48 of 48 chains
   * - ``check-reset-x``
     - 8 of 8
   * - ``check-bist-netlist``, ``bist-replay``
     - 3 of 3; 111 ``tdo`` bits as expected, 1,555 cycles from start to
       done
   * - ``bist-replay-idcode``
     - the replay stops at the IDCODE read on a copy that answers
       ``0x1CE51001``
   * - ``check-vt-share``
     - SLVT 0%, LVT 8.6% of all cells
   * - ``check-settle``, ``check-mutant-equivalence``
     - pass; 4 of 4 equivalence cases
   * - ``scan-replay``
     - tile 14,083,971 bits, top 40,020,637 bits (770 patterns), no
       mismatch
   * - ``scan-replay-idcode``
     - the replay stops after 46 cycles: ``IDCODE read 0x1CE51001,
       expected 0x2CE51001``
   * - ``scan-replay-observe-hold``
     - 3,100 mismatches over the whole file on a copy whose block RAM 4
       observation register holds
   * - ``bist-faults``
     - 96 of 96
   * - ``scan-coverage``
     - tile 97.70%, spine 89.99%, macro 97.04% (fails against 95%, listed)
   * - ``scan-fault-confirm``
     - tile 10 of 10 detected and 10 of 10 undetected samples agree; top
       10 of 10 and 9 of 10: one scan-enable fault that the generator
       proves untestable gives unknowns at every later unload in the
       replay (fails, listed)

``check-views`` passed 146 of 146 arcs. ``check-ir-split`` read the two
release runs' reports after the top run ended: tile 0.061% + top 1.132% =
1.193% at the peak workload, against 2.4%.

The bench and the surviving mutant
----------------------------------

The survivor of signoff-5, ``rtl/top/bram_macro.sv:93`` with ``test_mode``
stuck at 0 as block RAM 4's observation capture condition, is now caught
by the bench. The ``tap`` run sets ``test_mode`` through SCAN_SEL, stops
``fabric_clk``, clocks two captures on ``cfg_clk`` and compares ``soc_out``
with the rule of the interface (section Block RAM) after each. Block RAMs
4 to 7 are seen through routes in the tiles and the spine's down-link
registers, and every read-data bit of the eight block RAMs is compared in
test mode. Copies of the RTL with that mutant, with the control register
holding or constant, with the test select stuck at either value, or with
the XOR dropped each fail the bench, for example:

::

    POINTS_EVEN_TILES through the tiles: soc_out ebe7d6b12c8a3459...,
    expected ebe7d6b10b8a3459... (4 bits differ)

The top's mutants check now gives 29 of 30 and 19 of 20. Its two survivors
are the two that ``make check-mutant-equivalence`` proves equivalent.
Sign-off's own proof of them did not finish: its solver was killed for
memory (``survivors were not tried for equivalence: yosys exited with
-9``), while its second synthesis process, which prepares the mutant
netlist for the proof, took 1,372 s and 35.4 GB at its peak beside it.

The new cases add about 9 s to the ``tap`` run, mostly four full ring
loads of about 30 us each, and the bench's runs take 71 s in all, against
sign-off's guidance of 40 s.

Delivered
---------

* RTL, bench, reference model and cases; constraints of five modes.
* Synthesis, scan, floorplan, power grid, placement, clock tree, routing,
  ECO and finishing scripts, which rebuild both levels from the checkout.
* Hand-off views of ``efpga_top`` (``make handoff``): the abstract and the
  functional and test-mode Liberty at SS, TT and FF, each corner written
  in a session of its own, committed in ``handoff/`` and compared by
  sign-off; the netlists of both levels, their parasitics, the merged GDS
  and the SDC of each mode, built.
* Production test: the protocol, chain lists (``handoff/scan``, 32 chains
  of 1,616 to 1,621 flops), tester files of both levels with flush and
  capture patterns, and the BIST's TAP vectors, each replayed on the final
  netlists and each reading IDCODE ``0x2CE51001`` first.
* The specification, integration notes (IDCODE per release, test-mode read
  data), design review and run records.

Listed misses
-------------

* The spine's stuck-at coverage is 89.99% of 147,819 collapsed faults
  after three attempts, against the usual 95% aim of a hand-off (pending
  row ``scan-coverage``). The tile's is 97.70% and the macro's 97.04%.
  3.87% of the spine's faults are proven untestable with one capture pulse,
  mostly behind the observation register's XOR fold, and 2.62% are tied or
  blocked by the test-mode constants ("Cesme-EFPGA production test",
  section Coverage).
* The bench checks the control register in test mode and after functional
  edges, but not its BIST value edge by edge, since ``soc_out`` and the
  down-links are held in reset while the BIST runs. Block RAMs 4 to 7 are
  seen only through the tiles after a test edge.
* The bench's test-point sessions run the fabric again after test mode
  without a reset and a reload, with the configuration shifted by two
  positions, which production test does not do.
* Sign-off's proof of the top's surviving mutants did not finish, for
  memory; ``make check-mutant-equivalence`` proves both.
* Power and IR drop rest on the register file's 1.2 mW estimate, and its
  timing on a typical view with a 10% derate.
* ``make scan-fault-confirm`` fails on one of its 40 samples: the scan
  enable of ``u_ring_controller.byte_count[7]`` stuck at 0, which the
  pattern generator proves untestable with one capture pulse, gives
  unknowns at the unloads of the replay. The generator leaves such
  scan-enable faults out of its flush simulation ("Cesme-EFPGA production
  test", section Fault confirmation).
* CI takes longer than the 20-minute aim: 2,324 s on the CI machine at
  e44c31a, whose scripts, bench and design files equal this commit's, and
  1,823 s for a clean ``.ci/run`` of bae3fb0 on the build machine. It is
  held by sign-off's mutants check, which ends at 1,465 s in the function
  step, and by the top's synthesis and early sign-off (508 s), which wait
  for the mutants' proof to free its memory.
* Sign-off's ``drc`` runs its deck on a drawn sample of the die's
  windows (the tile 36 of 100, the top 233 of 1,161 in the release runs);
  the other windows were not checked by the deck in these runs.
