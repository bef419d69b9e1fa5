First placement of both levels
==============================

Tile
----

The tile outline came from the synthesized area: the square root of 1.25
times 3,610 um2 over 0.52 is 93.2 um, rounded up to the row and track grid
to a 95.04 um core in a 99.36 um die. After the scan swap the placed
utilization is 46.4%. The level-link registers sit in a five-row band along
the south edge. All 6,017 flops were swapped to scan flops and stitched into
16 chains of 376 or 377, each with one change of clock tree and two lockup
latches.

Timing at the slow corner with ideal clocks was +55.1 ps WNS and no
negative slack. The worst path is the one that the plan names:

::

    cluster[10] element_q  ->  up 1, up 2, down 2, down 1, input mux, LUT4
                           ->  cluster[9] element_q
    17 stages, arrival 1,053 ps, required 1,108 ps, slack +55.1 ps
    largest stage: AO331x2 driving 32 loads, 98.7 ps

The scan stitch cost the worst path 24 ps before repair, which repair
recovered. The tightest global-route cell was at 68%. The early sign-off
on the placed DEF (lock, placement, constrained, sdc, exceptions) passed
after the configuration gained port drivers, loads and the link budgets in
the test modes.

Top
---

The top is 438.48 x 267.84 um with a 60.48 um spine and 10.8 um channels.
The tiles of the lower row are mirrored about the x axis, the SRAMs stand
in upright pairs under each column with their pins facing outward, and all
349 pins are on the west edge, centred on the spine.

Timing at the slow corner with ideal clocks was +298.9 ps WNS on
``fabric_clk``. The worst path runs from a tile's up-link (tile 7, from its
timing view) to ``soc_out_q[126]`` at the west end. The tightest
global-route cell was at 96%, with none over 100%.

The first try used regions over the whole spine, which the placer took as
fences, so logic spilled into the channels. Thin bands at each tile's pin
edge and a strip for the SoC registers at the west end replaced them.

Open after this run: clock trees, routing and extraction; the tile's views
are from the placed tile; the BIST read data crosses the spine to the west
end (512 nets at the column-0 cut), which the next RTL change removes.
