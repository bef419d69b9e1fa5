First whole sign-off of the tile
================================

The routed tile of commit 313a8e3 was run through every group of the
sign-off command but the function group (bench, coverage, mutants and gate
simulation, which the top's bench covers and which ran separately):
``signoff run signoff/efpga_tile.toml --only logic,timing,layout,decks``.

::

    PASS  size         2 of 2    note: the design has 24798 of the 50000 cells planned
    FAIL  structure    5 of 6    fail latch: 32 latches not listed under [[allow]] what = "latch":
                                 scan_lockup_0_end, scan_lockup_0_tree, ...
    PASS  lvs, placement, equiv, crossings, routing, grid, parasitics,
          electrical, slack (60 of 60), corners, rtl, power, drc, ir,
          exceptions, constrained, clocks, sdc
    figures: die_area_um2=9872.4 core_area_um2=9032.6 cell_area_um2=4749.7
             power_mw=5.251 period_ns=1.176 setup_slack_ns=0.062219
             hold_slack_ns=0.003714

The one failure was the configuration, not the layout: the 32 lockup
latches of the scan chains (one at each chain's change of clock tree and
one at its end) were not listed as intended latches. After the
configuration listed them with their reason (commit fe4fba5), ``--only
structure`` passed 7 of 7 on the same database.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - measured
   * - setup slack, every mode, SS
     - >= 0
     - +62.2 ps
   * - hold slack, every mode, FF
     - >= 0
     - +3.7 ps (shift and capture, with the 30 ps pin-skew budget)
   * - utilization (cells and taps over the core)
     - 52%
     - 53.0%
   * - static IR drop per rail
     - 0.4%
     - 0.066% (0.46 mV)
   * - power at the workload, typical corner
     -
     - 5.25 mW
   * - router markers, DRC
     - 0
     - 0; the deck's markers lie in the 10 rules that stock blocks break too
   * - clock latency, skew
     -
     - 237 ps, 54 ps

The DRC deck ran on 36 of the die's 100 windows, as the command samples
them. LVS on ASAP7 traces metal and vias to the cells' pins; no device is
extracted. Not run in this record: the function group at the tile level,
and the project group (goals, levels, faults, rebuilt, record).
