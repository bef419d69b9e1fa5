Second sign-off pass of both levels
===================================

This pass took both levels from synthesis to GDS again after the first
pass's misses were mended, ran the whole sign-off of the tile and of the
top, and the project's own checks on the final netlists. Every stage ran
with 8 threads of the layout tool, so the results repeat exactly.

Changes and their causes
------------------------

Each change below answers a report line of the first pass or of a run in
this one.

.. list-table::
   :header-rows: 1

   * - seen
     - cause
     - change
   * - top ``electrical``: ``fabric_clk`` meets logic with no buffer
     - the constraints found the clock mux as the port's only load, so the
       port net was left bare
     - the clock tree stage puts one buffer between a clock port and its
       clock logic after the trees; the top constraints walk through
       buffers to the mux, and list each cell once, since the mux has two
       pins on the net
   * - top ``ir``: 1.47 V of drop at block RAM 7
     - the spine's M5 and M7 straps both run upright and never crossed
     - M6 straps in the spine, channels and margin join them, two pairs a
       quarter of the spine's height either side of its middle; each
       register file has wide M5, sparse M6 and M7 straps of its own up to
       the M8 mesh, since the spine's 0.12 um M5 straps would carry its
       current tens of um; the feed points are the 50 um bump array, VDD
       and VSS alternating, on the M9 straps under each 16 um pad
   * - top global routing: three, then two, then one gcell edge over by
       one track
     - a strap across the crowded middle of the spine, then M6 across two
       register-file pairs, then an M5 strap in a register file's halo
     - the spine straps moved off the middle, the spine grew one grid step
       to 62.64 um, and the register-file straps start inside the macro
   * - top ``power``: parasitics do not fit the layout
     - the skew delay cells were named after the tile instance, brackets
       and all
     - plain names for the route stage's delay cells and nets
   * - the tile's 8,095 delay cells, 1.33 times the synthesized area
     - the test-mode pin-skew budget was added to every hold path
     - a generated clock on the ``fabric_clk`` pin in ``shift`` and
       ``capture``, with the budget only between the two trees; 820 delay
       cells at a 30 ps budget and 1,361 at the final 75 ps, and the
       outline from 1.18 times the synthesized area (95.04 um die, 53.0%
       routed)
   * - flat timing: a ring-to-fabric path 3 ps short of hold at FF, and an
       early-to-late pin skew of 38 ps, then 51 ps at FF and 67 ps at SS
     - the top's two trees to a tile are about 200 ps (FF) and 330 ps
       (SS) long with nothing in common, so the 5% derates alone part one
       pin's late arrival from the other's early one by 35 to 60 ps
     - the budget went from 30 to 45 and then to 75 ps; the flat check
       reads the skew as late against early in both directions
   * - flat timing: 78 ps of skew at tile 5 (SS); a link into tile 6 8 ps
       short of hold at FF
     - the route stage aligns the pins on estimated wires, up to 30 ps off;
       the top's hold repair trusts the tile's view to 5 ps
     - the ECO stage aligns the pins again on extracted wires; the top
       repairs hold with 15 ps in hand

The ECO stage runs between detailed routing and fill on every level. It
extracts the routed layout, and on a setup or hold miss or a tile pin
skew outside the aim it repairs with the placed cells locked, removes the
wires of the nets whose pins changed, and routes them again.

Tile
----

The tile of commit 67942b1 (the tile's layout is the same from ef0d6cb on)
was run through every check: ``signoff run signoff/efpga_tile.toml -j 6
--record``.

::

    PASS  size, structure, design, placement, lvs, equiv, bench, rtl,
          crossings, grid, routing, electrical (25 of 25), parasitics,
          corners, slack (60 of 60), gatesim, coverage, power, drc, ir,
          exceptions, constrained, clocks (32 of 32), sdc (43 of 43)
    FAIL  mutants      1 of 2 items passed
          fail all: 66.667 % (at least 85), 20 of 30 caught
    figures: die_area_um2=9032.6 core_area_um2=8230.1 cell_area_um2=4329.7
             power_mw=4.9806 setup_slack_ns=0.031208 hold_slack_ns=0.003658

The tile's configuration runs the bench's ``workload`` run alone, in which
every element toggles in step and every input carries the same wave, so a
wrong switch select, input select or configuration bit in tile 0 changed
nothing that the run compares. Two tile 0 configurations were added
(commit 7396c43): every switch a permutation selecting ``s`` in one and
``s ^ 3`` in the other, every element a parity of four sources inverted
between them, and ``soc_out`` compared with the model at every edge. A
mutants run with them in the workload run caught 29 of 30 and 20 of 20.
The one survivor is a stuck input of one switch output that both
configurations leave unselected.

In the workload run they kept the tile's reset asserted for 60.5% of the
run (two more configuration loads with the fabric held), and a whole tile
run failed ``bench`` on it: some run must apply the reset for under half
its time. They now form a run of their own (``+test=selects``), which the
tile's configuration runs beside the workload, and the workload run is the
peak case alone again, as sign-off's power window expects. The tile's
bench then passes with the reset asserted for 35.6% of the workload run.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-1 (313a8e3)
     - signoff-2 (67942b1)
   * - die
     - 99.36 um square
     - 95.04 um square
   * - cell area, utilization
     - 4,750 um2, 53.0%
     - 4,330 um2, 53.0%
   * - delay cells
     - 8,095
     - 1,361
   * - setup at SS, hold at FF
     - +62.2 ps, +3.7 ps
     - +31.2 ps, +3.7 ps
   * - power, IR drop
     - 5.25 mW, 0.066%
     - 4.98 mW, 0.061%

The tile was then run whole again on that bench (run signoff-3, commit
216788e, the same layout): ``signoff run signoff/efpga_tile.toml -j 12
--record``.

::

    PASS  mutants      2 of 2 items passed
          note: survivor 29 (all): rtl/tile/switch_element.sv:10:
          down1_quad[1].down1[4].u_switch.links_in[0] stuck at 0
    PASS  bench        6 of 6 items passed
    SIGNOFF PASS efpga_tile: 26 passed; not applicable: frozen, macros,
          antenna, rebuilt, levels, goals, faults, record

Mutants: 29 of 30 and 20 of 20. Every other figure equals signoff-2's.

Top
---

The top of commit 67942b1 was run through every check:
``signoff run signoff/efpga_top.toml -j 6 --record``.

::

    PASS  size, structure, design, equiv, placement, lvs, rtl, grid, bench
          (17 of 17), coverage, power, crossings (15 of 15), parasitics,
          electrical (31 of 31), slack (105 of 105), corners, macros,
          gatesim (24 of 24), clocks, constrained, exceptions, sdc, ir,
          routing, mutants, drc, goals (4 of 4)
    FAIL  levels       0 of 1 items passed
          fail efpga_tile: build/signoff/efpga_tile/report.json says FAIL
    figures: die_area_um2=1.1008e+05 power_mw=67.088 setup_slack_ns=0
             hold_slack_ns=0.016639 bench_tile_hop_cycles=1
             bench_cross_tile_cycles=4 bench_bist_cycles=1684

Every check of the top passed but ``levels``, which failed only because
the tile's own run had failed its mutants. The IR drop is 1.123% (7.9 mV)
against 2.0%, fed from the bump array; the first pass read 210% at block
RAM 7. Setup slack reads 0 in every mode at the lockup latches, which
borrow time; the flow's own report of the final top gives +55.6 ps as the
worst ``fabric_clk`` setup path (a register file's read enable at SS).
Mutants: 29 of 30 and 18 of 20. Coverage: 100% of lines and branches.

Own checks
----------

On the final netlists and parasitics of 67942b1, run by ``make
check-flat-timing check-scan-shift check-reset-x check-bist-netlist
check-vt-share`` and ``scripts/ir_split.py`` on the two reports above:

::

    flat_timing: 36 checks, 0 failed (parasitics build/efpga_top/final.spef,
                 parasitics build/efpga_tile/final.spef, propagated clocks)
    PASS hold capture fast: worst slack 0.009 ns
    PASS skew g_tile[2].u_tile slow: ... skew 64.8 ps, limit 75.0 ps
    scan_shift: 48 checks, 0 failed
    reset_x: 8 checks, 0 failed
    bist_netlist: 3 checks, 0 failed
    vt_share: 3 checks, 0 failed
    PASS tile and top: 0.061% + 1.123% = 1.184% at the peak workload
         (limit 2.4%, 3% at 1.25 times it)
    check_floorplan efpga_tile: 10 checks, 0 failed   (routed, 52.5%)
    check_floorplan efpga_top: 10 checks, 0 failed

Not run or still open
---------------------

* A whole top run in which every check passes at once. After the tile's
  pass (signoff-3), ``signoff run signoff/efpga_top.toml --only levels``
  passed (``pass efpga_tile: build/signoff/efpga_tile/report.json says
  PASS``), so each check of the top has passed on the layouts of 67942b1,
  but in two runs. The top's bench, coverage and mutants of signoff-2 ran on
  the bench of 67942b1, whose twelve runs are the same as today's.
* The bench's twelve runs take 31 to 40 s together depending on the
  machine's load, at the 40 s that sign-off allows.
* Three top mutants survive: a LOAD code constant seen only by ``refuse``,
  the BIST warm-up count, and the BIST write enable outside March, which
  the specification gives no timing to observe.
