Runs
====

One row per run that decided something. Timing is setup WNS and TNS at the
slow corner (SS, 0.63 V, 100 C) and hold WNS at the fast corner, in ps,
from the flow's own reports unless the row says sign-off. Placed figures
use ideal clocks and estimated wires. A dash means not measured in that
run.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - synth-1
     - a28ec9e
     - tile
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 3,610
     - ``first_synthesis.rst``
   * - synth-1
     - be97067
     - top
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 37,573 with macros
     - ``first_synthesis.rst``
   * - place-1
     - 2512ddc
     - tile
     - detailed placement
     - +55
     - 0
     - -
     - none over 100%
     - -
     - 4,190 (46.4%)
     - ``placement_1.rst``
   * - place-1
     - 7d7df1f
     - top
     - detailed placement
     - +299
     - 0
     - -
     - none over 100%
     - -
     - 438.48 x 267.84 die
     - ``placement_1.rst``
   * - route-1
     - d761ef4
     - tile
     - routed, extracted
     - +62.2 (sign-off)
     - 0
     - +3.7 (sign-off)
     - none
     - 0 router markers
     - -
     - ``tile_route_1.rst``
   * - signoff-1
     - 313a8e3
     - tile
     - routed, whole sign-off less the function group
     - +62.2
     - 0
     - +3.7
     - none
     - 0
     - 4,750 cells (53.0%)
     - ``tile_signoff_1.rst``
   * - function-1
     - 6ff99c5
     - top
     - lock, design, bench, mutants
     - -
     - -
     - -
     - -
     - -
     - -
     - ``function_1.rst``
   * - top-signoff-1
     - 313a8e3
     - top
     - routed, sign-off less the function group (partial)
     - met (105 of 105 slack items)
     - 0
     - met
     - none
     - 0 router markers
     - 438.48 x 267.84 die
     - ``top_signoff_1.rst``
   * - signoff-2
     - 67942b1
     - tile
     - routed, whole sign-off
     - +31.2 (sign-off)
     - 0
     - +3.7 (sign-off)
     - none
     - 0
     - 4,330 cells (53.0%)
     - ``signoff_2.rst``
   * - signoff-2
     - 67942b1
     - top
     - routed, whole sign-off
     - 0 at latches, met (105 of 105 slack items)
     - 0
     - +16.6 (sign-off)
     - none
     - 0
     - 421.2 x 261.36 die
     - ``signoff_2.rst``
   * - flat-2
     - 67942b1
     - both
     - flat timing of the final netlists, 5 modes, SS and FF
     - met
     - 0
     - +9
     - -
     - -
     - -
     - ``signoff_2.rst``
   * - signoff-3
     - 216788e
     - tile
     - routed (layout of 67942b1), whole sign-off, SIGNOFF PASS
     - +31.2 (sign-off)
     - 0
     - +3.7 (sign-off)
     - none
     - 0
     - 4,330 cells (53.0%)
     - ``signoff_2.rst``
   * - levels-3
     - 216788e
     - top
     - ``--only levels`` after signoff-3
     - -
     - -
     - -
     - -
     - -
     - -
     - ``signoff_2.rst``
   * - density-1
     - e685df8
     - tile
     - routed with a placement density of 0.55, compared with 0.62
     - +5.9 (flow)
     - 0
     - +4.3 (flow)
     - none
     - 0
     - 4,425 cells (54%)
     - ``signoff_4.rst``
   * - top-5
     - e549f62
     - top
     - routed after the BIST sequencer change (layout of 13eef81),
       sign-off less the function group (partial)
     - 0 at latches, met (105 of 105 slack items)
     - 0
     - +16.7 (sign-off)
     - none
     - 0
     - 3,856 cells, 421.2 x 261.36 die
     - ``signoff_4.rst``
   * - signoff-4
     - 7e73d63
     - tile
     - routed (layout of 67942b1), whole sign-off, SIGNOFF PASS
     - +31.2 (sign-off)
     - 0
     - +3.7 (sign-off)
     - none
     - 0
     - 4,330 cells (53.0%)
     - ``signoff_4.rst``
   * - signoff-4
     - 7e73d63
     - top
     - routed (layout of 13eef81), whole sign-off, SIGNOFF PASS
     - 0 at latches, met (105 of 105 slack items)
     - 0
     - +16.7 (sign-off)
     - none
     - 0
     - 3,856 cells, 421.2 x 261.36 die
     - ``signoff_4.rst``
   * - flat-4
     - 7e73d63
     - both
     - flat timing of the final netlists, 5 modes, SS and FF
     - met
     - 0
     - +9
     - -
     - -
     - -
     - ``signoff_4.rst``
   * - release-1.0
     - e26d92f
     - tile
     - ``--release``, SIGNOFF PASS
     - +31.2 (sign-off)
     - 0
     - +3.7 (sign-off)
     - none
     - 0
     - 4,330 cells (53.0%)
     - ``release_1_0.rst``
   * - release-1.0
     - e26d92f
     - top
     - ``--release``, SIGNOFF PASS
     - 0 at latches, met (105 of 105 slack items)
     - 0
     - +16.7 (sign-off)
     - none
     - 0
     - 3,856 cells, 421.2 x 261.36 die
     - ``release_1_0.rst``
   * - clean-1
     - 3bc0a79
     - tile
     - ``make signoff`` from a clean checkout, SIGNOFF PASS
     - +31.2 (sign-off)
     - 0
     - +3.7 (sign-off)
     - none
     - 0
     - 4,330 cells (53.0%)
     - ``clean_1.rst``
   * - clean-1
     - 3bc0a79
     - top
     - ``make signoff`` from a clean checkout, SIGNOFF PASS; own checks pass
     - 0 at latches, met (105 of 105 slack items)
     - 0
     - +16.7 (sign-off)
     - none
     - 0
     - 3,856 cells, 421.2 x 261.36 die
     - ``clean_1.rst``
   * - signoff-5
     - 964b554
     - tile
     - whole run, SIGNOFF PASS (layout of 67942b1)
     - +31.2 (sign-off)
     - 0
     - +3.7 (sign-off)
     - none
     - 0
     - 4,330 cells (53.0%)
     - ``signoff_5.rst``
   * - signoff-5
     - 964b554
     - top
     - whole run with ``--record``, SIGNOFF PASS; block RAM test points
     - 0 at latches, met (105 of 105 slack items)
     - 0
     - +5.4 (sign-off)
     - none
     - 0
     - 4,023 cells, 421.2 x 261.36 die
     - ``signoff_5.rst``
   * - flat-5
     - 964b554
     - both
     - flat timing of the final netlists, 5 modes, SS and FF
     - met
     - 0
     - +6
     - -
     - -
     - -
     - ``signoff_5.rst``
   * - record-6
     - 9bbae4f
     - top
     - partial sign-off with ``--record`` (size, placement, routing, slack,
       exceptions, bench, power, constrained); control register on the
       write data
     - 0 at latches, met (105 of 105 slack items)
     - 0
     - +22.0 (sign-off)
     - none
     - 0
     - 4,443 cells, 421.2 x 261.36 die
     - ``release_1_1.rst``
   * - release-1.1
     - 9013882
     - tile
     - ``signoff run --release``, SIGNOFF PASS
     - +31.2 (sign-off)
     - 0
     - +3.7 (sign-off)
     - none
     - 0
     - 4,330 cells (53.0%)
     - ``release_1_1.rst``
   * - release-1.1
     - 9013882
     - top
     - ``signoff run --release``, SIGNOFF PASS, 32 passed, ``record`` 19
       of 19
     - 0 at latches, met (105 of 105 slack items)
     - 0
     - +22.0 (sign-off)
     - none
     - 0
     - 4,443 cells, 421.2 x 261.36 die
     - ``release_1_1.rst``
   * - clean-2
     - 9013882
     - both
     - ``make signoff`` from a clean checkout: both layouts byte for byte
       those of release-1.1, the tile SIGNOFF PASS; the top run stopped
       for memory, own checks not run
     - tile +31.2 (sign-off)
     - 0
     - tile +3.7 (sign-off)
     - none
     - 0
     - as release-1.1
     - ``release_1_1.rst``
   * - clean-3
     - 9013882
     - both
     - ``make signoff`` from a clean checkout: both layouts byte for byte
       those of release-1.1, both levels SIGNOFF PASS with ``record``
       passing, own checks all passed, 191 min after ``make final``
     - tile +31.2, top 0 at latches (sign-off)
     - 0
     - tile +3.7, top +22.0 (sign-off)
     - none
     - 0
     - as release-1.1
     - ``release_1_1.rst``
   * - flat-6
     - 9013882
     - both
     - flat timing of the final netlists, 5 modes, SS and FF
     - met
     - 0
     - +9
     - -
     - -
     - -
     - ``release_1_1.rst``
   * - repair-1
     - 2076be7 (files)
     - top
     - whole sign-off of the first layout after the control repairs:
       fails ``slack`` (``bist``), ``clocks``, ``exceptions`` and ``ir``
     - -229 in ``bist`` (sign-off)
     - -6.3 ns over 95 endpoints
     - +19.5 (sign-off)
     - none
     - 0
     - 4,439 cells
     - ``top_repair_1.rst``
   * - signoff-7
     - 2076be7 (files)
     - tile
     - whole sign-off with power over the peak window, SIGNOFF PASS
     - +31.2 (sign-off)
     - 0
     - +3.7 (sign-off)
     - none
     - 0
     - 4,330 cells (53.0%)
     - ``top_repair_1.rst``
   * - signoff-7
     - 9e901b9
     - top
     - whole sign-off of the final layout: SIGNOFF OPEN, `ir` pending
     - 0 at latches (sign-off)
     - 0
     - +22.2 (sign-off)
     - none
     - 0
     - 4,439 cells, 421.2 x 261.36 die
     - ``top_repair_1.rst``
   * - flat-7
     - 5b219f4
     - both
     - flat timing of the final netlists, 5 modes, SS and FF
     - met
     - 0
     - +9
     - -
     - -
     - -
     - ``top_repair_1.rst``
   * - signoff-8
     - 11a49a5
     - top
     - whole sign-off with four M6 pairs across the spine: SIGNOFF OPEN,
       ``ir`` pending at 2.46% / 2.76%
     - 0 at latches (sign-off)
     - 0
     - +16.8 (sign-off)
     - none
     - 0
     - 4,165 cells
     - ``top_grid_1.rst``
   * - grid-2
     - not committed
     - top
     - trial grid: rows clear of the register files, M5 every 2.7 um, six
       M6 pairs; sign-off's power and ir alone: 2.27% / 2.07%
     - -
     - -
     - -4.1 (flow, after the ECO)
     - none
     - 0
     - -
     - ``top_grid_1.rst``
   * - grid-3
     - 22a26be
     - top
     - sign-off's power and ir alone on the final grid: 1.77% / 1.74%
     - -
     - -
     - +23.3 (flow, after the ECO)
     - none
     - 0
     - -
     - ``top_grid_1.rst``
   * - flat-9
     - 22a26be
     - both
     - flat timing of the final netlists, 5 modes, SS and FF
     - met
     - 0
     - +9
     - -
     - -
     - -
     - ``top_grid_1.rst``
   * - signoff-9
     - 3a0ab81
     - top
     - whole sign-off of the final grid: SIGNOFF PASS, static drop 1.77% /
       1.74%
     - 0 at latches (sign-off)
     - 0
     - +22.8 (sign-off)
     - none
     - 0
     - 4,557 cells
     - ``top_grid_1.rst``
