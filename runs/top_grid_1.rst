Top power grid at the peak workload
===================================

Run signoff-7 left the top's static drop at the peak workload at 3.42% on
VDD and 3.40% on VSS against 2.0% (``runs/top_repair_1.rst``). This record
follows the grid through two committed layouts and three trial layouts to
a drop within the limit. The RTL, the constraints and the tile are
unchanged throughout; every layout here is the top's, built with
``make THREADS=8 efpga_top-final``, and the tile's sign-off is signoff-7's.

Reading the drop
----------------

The figures below were read from sign-off's own IR reports: the voltage
at every instance's supply pin and the current in every segment of the
grid, which sign-off's ``ir`` check writes into its folder. No IR analysis
was run outside sign-off.

* signoff-7: the drop lay in the spine's middle rows, up to 24 mV, against
  5 to 11 mV in the rows beside the spine's two M6 pairs, which stood 31 um
  apart. The spine's cells hang on 0.12 um M5 straps between those pairs.
* signoff-8: with four pairs, the worst VDD point moved beside the column-0
  register-file pair, where the segment currents put about 5 mV on the
  nearest M5 strap between two pairs. The worst VSS point, 19.3 mV, was in
  the row just under a register file. That row's upper rail lay 12 nm
  outside the grid's halo round the register file, and the grid ends its
  M5 straps at the last rail that a via can reach outside the halo, so
  this rail met no M5 strap across the whole pair.
* trial grid-2: with that row gone and M5 at half the pitch, no standard
  cell dropped more than 9.0 mV on VDD and 9.4 mV on VSS, and the worst
  points were the register files' own supply nodes, 15.9 mV and 14.5 mV.
  In the register file's grid the segment currents put the most on its
  0.312 um M5 straps, up to 0.94 mA each over 8.4 um to the nearer of its
  two M6 pairs, and the next most on the vias from M5 to M6 and from M6 to
  M7, up to 1.7 mA and 2.7 mA through one via array, since each register
  file's current met only two M6 pairs.

Sign-off counts each register file at 5.9 mW: its Liberty view's 4.7 mW
plus the 1.2 mW of the limits, where the specification takes 1.2 mW per
SRAM macro. The eight draw 47.4 mW of the macro's 146 to 148 mW.

Layouts and runs
----------------

.. list-table::
   :header-rows: 1

   * - layout
     - grid
     - layout result
     - VDD / VSS drop
     - run
   * - 9e901b9 (signoff-7)
     - two M6 pairs across the spine, M5 every 5.4 um, two M6 pairs over
       each register file
     - met
     - 3.42% / 3.40%
     - whole sign-off
   * - 11a49a5 (signoff-8)
     - four M6 pairs across the spine
     - no overflow, no ECO change, hold +16.8 ps in sign-off
     - 2.46% / 2.76%
     - whole sign-off, SIGNOFF OPEN (``ir`` pending)
   * - trial grid-2
     - four M6 pairs; rows stop 1.35 um from a macro; M5 every 2.7 um; six
       M6 pairs across the spine
     - the ECO left 32 scan-in pins of the spine's configuration segments
       up to 4.1 ps short of hold
     - 2.27% / 2.07%
     - ``--only power,ir``
   * - trial grid-2b
     - as grid-2 with M5 every 5.4 um
     - hold -29.2 ps in shift after the ECO's skew cells; not judged
     - -
     - -
   * - trial grid-2c
     - as grid-2 with the down-link bands 1.35 um from the tiles
     - global routing overflowed one gcell edge; stopped
     - -
     - -
   * - 22a26be (signoff-9)
     - as grid-2c with four M6 pairs across the spine and three M6 pairs
       over each register file, one at its middle
     - no overflow, the ECO leaves hold +23.3 ps
     - 1.77% / 1.74%
     - ``--only power,ir`` (grid-3), then whole sign-off, SIGNOFF PASS

The trials ran from files that were not committed; each row names what it
changed against the layout above it. The ``--only`` runs used sign-off's
power and ir checks alone, with their own output folders.

Hold in the ECO
---------------

In grid-2 the ECO's hold repair stopped with 32 endpoints short, all scan-in
pins of ``u_spine.u_segment_b``, saying that it found no room for its
cells, although the rows there were three quarters empty. ``flow/eco.tcl``
now puts one hold cell ahead of each endpoint still under a quarter of the
repair's margin, where its setup slack exceeds 200 ps (commit 7127803). A
first form with a floor of 0 ps took grid-2 from -4.1 ps to 0.0 ps with 32
cells. With the floor at 5.5 ps it chose 139 pins and could not place the
cell of ``u_spine.down_link_q[304]``: the down-link bands are placement
regions closed to other cells, and ROW_HALO_Y had taken a row from each.
The bands now start at ROW_HALO_Y, and a hold cell ahead of a register in a
region joins that region; that case has not been run, since the final
layout needs no such cell. The tile's ECO finds no miss, so its layout is
unchanged.

The final layout
----------------

Run signoff-9 is the top's whole sign-off on commit 3a0ab81, whose design
and flow files equal 22a26be's, with the tile's signoff-7 in place. It
gives SIGNOFF PASS, 31 checks passed, in 61 minutes at ``-j 8``:

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-8 (11a49a5)
     - signoff-9 (3a0ab81)
   * - static drop, VDD / VSS
     - 2.46% / 2.76% (limit 2.0%)
     - 1.77% / 1.74%, at register files 7 and 0
   * - worst standard cell, VDD / VSS
     - 17.2 mV / 19.3 mV
     - 10.4 mV / 11.6 mV
   * - both levels together
     - 2.99% (limit 2.4%)
     - 1.99%
   * - macro power at TT
     - 145.8 mW
     - 148.1 mW (spine cells 28.8 mW)
   * - hold in sign-off
     - +16.8 ps
     - +22.8 ps
   * - top cells placed
     - 33,243
     - 36,895
   * - wire
     - 408,548 um
     - 405,819 um

The layout has 3,652 more placed cells than signoff-8's: its ECO put a
skew cell ahead of one tile clock pin and, with the hold repair that
follows, added or resized 2,925 cells in all. The spine's cells draw 28.8 mW against
26.5 mW. The bench (17 of 17), coverage (514
of 514 lines, 239 of 239 branches), mutants (29 of 30 and 19 of 20, the
same two survivors), slack (105 of 105), clocks (49 of 49), DRC and the
planted memory faults (4 of 4) pass as in signoff-7.

Own checks on the final files of 22a26be: flat timing (setup met, hold +9
ps at FF and +34 ps at SS, tile pin skew at most 39.9 ps at FF and 65.9 ps
at SS against 75), scan shift (48 chains), four-state reset, reset reach,
BIST on the netlist and the BIST vectors (111 bits, 1,557 cycles, and the
IDCODE case), SLVT share (0%; LVT 7.6% of all cells), hand-off views (146
of 146 arcs), the scan replay of both levels (no mismatch), the flipped
bit, IDCODE and observation-hold cases, the settling rule and the IR split
(0.228% + 1.766% = 1.993% against 2.4%) all pass. The BIST replay first
stopped on this netlist, since its probe also counted a tie cell named
after the start request flop; the probe now takes the clocked instance
alone (commit 989ea4a). ``make scan-coverage``, ``make scan-fault-confirm``
and ``make bist-faults`` were not run on this layout.

Sign-off excerpts
-----------------

signoff-8, whole run on 11a49a5::

    OPEN  ir           0 of 2 items passed, 3379 s
            fail drop/VDD: 2.4594 % (at most 2), 17.2 mV at load_slew13510 (62.613, 129.87)
            fail drop/VSS: 2.7597 % (at most 2), 19.3 mV at load_slew11707 (154.926, 112.86)
    SIGNOFF OPEN efpga_top (not signed off): 30 passed; open: ir; not applicable: frozen, antenna, record

grid-2, ``--only power,ir`` on the trial layout::

    OPEN  ir           0 of 2 items passed, 1468 s
            fail drop/VDD: 2.2724 % (at most 2), 15.9 mV at g_bram[7].u_bram.u_macro (374.62, 130.896)
            fail drop/VSS: 2.0659 % (at most 2), 14.5 mV at g_bram[0].u_bram.u_macro (46.57, 130.512)

grid-3, ``--only power,ir`` on the layout of 22a26be, with the pending row
of the top's drop still in place; both drop items passed, and the run
failed only because the row had nothing left under it, so the row was
removed (commit 3a0ab81)::

    FAIL  ir           2 of 3 items passed, 1412 s
            fail pending/*: nothing fails under the pending row efpga_top:ir: remove the row

signoff-9, whole run on 3a0ab81 (items from its report)::

    PASS  ir           2 of 2 items passed, 3233 s
            drop/VDD: 1.7659 % (at most 2), 12.4 mV at g_bram[7].u_bram.u_macro (374.62, 130.896)
            drop/VSS: 1.7369 % (at most 2), 12.2 mV at g_bram[0].u_bram.u_macro (46.57, 130.512)
    SIGNOFF PASS efpga_top: 31 passed; not applicable: frozen, antenna, record

``make check-ir-split`` on the reports of signoff-7 and signoff-9::

    PASS tile and top: 0.228% + 1.766% = 1.993% at the peak workload (limit 2.4%, 3% at 1.25 times it)
