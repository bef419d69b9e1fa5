Release 1.0
===========

Release 1.0 of Cesme-EFPGA is commit e26d92f, on which both release runs
below ran. Its design files (RTL, bench, constraints, flow, sign-off
configuration and hand-off views) equal those of commit 7e73d63, on which
both levels signed off in their whole runs. Later commits add records and
documents only.

Runs behind the release
-----------------------

.. list-table::
   :header-rows: 1

   * - run
     - command
     - commit
     - verdict
   * - signoff-4, tile
     - ``signoff run signoff/efpga_tile.toml -j 6``
     - 7e73d63
     - SIGNOFF PASS, 28 passed
   * - signoff-4, top
     - ``signoff run signoff/efpga_top.toml -j 6``
     - 7e73d63
     - SIGNOFF PASS, 32 passed
   * - release, tile
     - ``signoff run signoff/efpga_tile.toml -j 4 --release``
     - e26d92f
     - SIGNOFF PASS, 28 passed
   * - release, top
     - ``signoff run signoff/efpga_top.toml -j 6 --release``
     - e26d92f
     - SIGNOFF PASS, 32 passed
   * - own checks
     - ``make own-checks``, ``scripts/check_floorplan.py`` on both routed
       DEFs
     - e26d92f
     - all pass
   * - scan replay
     - ``make scan-replay``
     - 5110f60
     - tile 14,083,971 bits and top 27,242,416 bits compared, no mismatch
   * - scan coverage
     - ``make scan-coverage``
     - fde4a87
     - tile 97.70%, spine 68.59% (below)
   * - BIST
     - ``make bist-replay``, ``make bist-faults``
     - e26d92f and 7e73d63
     - 111 ``tdo`` bits, 1,555 cycles; 96 of 96 fault cases

The last lines of the two release runs:

::

    tile  PASS  mutants      2 of 2 items passed (30 of 30, 20 of 20)
          PASS  record       16 of 16 items passed
          SIGNOFF PASS efpga_tile: 28 passed; not applicable: frozen,
                macros, antenna, rebuilt, levels, faults
    top   PASS  mutants      2 of 2 items passed (29 of 30, 19 of 20)
          PASS  faults       5 of 5 items passed
                sram_read_address: the command exited with 2 and printed
                '(result.fail[3]): expected 0, got 1'
          PASS  record       19 of 19 items passed
          SIGNOFF PASS efpga_top: 32 passed; not applicable: frozen, antenna

The top's release run plants the fifth memory fault too (a stuck read
address bit in block RAM 3, replayed on the final netlists), which only a
release runs.

Delivered
---------

* RTL, bench, reference model and cases; constraints of five modes.
* Synthesis, scan, floorplan, power grid, placement, clock tree, routing,
  ECO and finishing scripts, which rebuild both levels from the checkout.
* Hand-off views of ``efpga_top`` (``make handoff``): the abstract and the
  functional and test-mode Liberty at SS, TT and FF, committed in
  ``handoff/`` and compared by sign-off; the netlists of both levels, their
  parasitics, the merged GDS and the SDC of each mode, built.
* Production test: the protocol, chain lists (``handoff/scan``), tester
  files of both levels with flush and capture patterns, and the BIST's TAP
  vectors, each replayed on the final netlists.
* The specification, integration notes, design review and run records.

Listed misses
-------------

* The spine's stuck-at coverage is 68.6% of its collapsed faults, against
  the usual 95% aim (pending row ``scan-coverage``); the tile's is 97.7%.
  Of the spine's faults, 26.6% lie at the register files, which scan can
  neither load nor observe in one capture cycle, and 2.6% are proven
  untestable in one capture cycle.
* Two top mutants survive, argued equivalent in "Closure: whole sign-off of
  both levels on one commit"; sign-off's own proof of them did not run.
  Both were proven equivalent after the release, by ``make
  check-mutant-equivalence`` (commit 8f03048; "Clean checkout: make
  signoff, and the last answers of closure").
* The tile's test-mode pin skew at SS is 73.7 ps against a 75 ps budget.
* ``make signoff`` from a clean checkout was not run whole for the
  release. Its layout part was: see Rebuild below. It ran whole afterwards
  as clean-1, on commit 3bc0a79, whose design files are the release's: 110
  minutes, SIGNOFF PASS on both levels and every own check passing ("Clean
  checkout: make signoff, and the last answers of closure").
* Power and IR drop rest on the register file's 1.2 mW estimate, and its
  timing on a typical view with a 10% derate.

Rebuild from a clean checkout
-----------------------------

A fresh clone of commit 72b172b with an empty ``build/`` ran ``make
THREADS=8 final`` in 682 s on this machine (15 cores). Both levels' final
DEF, netlist and parasitics are byte for byte those that the release runs
signed off. Each GDS has the same records, and differs only in the date
fields of its library and structure headers (1 and 111 records in the
tile's, 1 and 176 in the top's). Sign-off reads these files, so a whole
run on the rebuilt layouts would give the same figures; it was not run,
since the two whole runs and the two release runs take about 2.5 hours.
