Cesme-EFPGA integration notes
=============================

Cesme-EFPGA reaches the SoC as one hard macro, ``efpga_top``, of 421.2 x
261.36 um in ASAP7. It holds eight hardened logic tiles, the spine with the
SoC ports, eight block RAMs, the configuration ring controller, the JTAG
TAP and the memory BIST. The ports and registers are specified in
"Cesme-EFPGA interface" and the scan protocol in "Cesme-EFPGA production
test". These notes list the views that we hand over and what the SoC around
the macro must provide.

Hand-off views
--------------

``make handoff`` writes every view into ``build/handoff`` from the final
layouts of both levels as they stand, and never remakes the layouts. It
fails if one of them is missing. ``build/handoff/sources.stamp`` lists the
hash of every layout file, script and constraint that the views came from.
The abstract and the timing views are small, so ``make handoff-update``
copies them into ``handoff/``, where they are committed. The top's
sign-off compares the committed views with those just built, and ``make
check-views`` compares the timing views with the routed top.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - committed
   * - abstract
     - ``handoff/efpga_top.lef``
     - yes
   * - functional timing at SS, TT and FF
     - ``handoff/lib/efpga_top_{slow,typical,fast}.lib``
     - yes
   * - test-mode timing (shift and capture) at SS, TT and FF
     - ``handoff/lib/efpga_top_test_{slow,typical,fast}.lib``
     - yes
   * - GDS, tiles included
     - ``build/handoff/efpga_top.gds``
     - no
   * - netlists of the top and the tile
     - ``build/handoff/netlist/efpga_{top,tile}.v``
     - no
   * - parasitics of the top and the tile
     - ``build/handoff/spef/efpga_{top,tile}.spef``, with a link for each
       corner
     - no
   * - constraints of each mode (``func``, ``config``, ``shift``,
       ``capture``, ``bist``)
     - ``build/handoff/sdc/efpga_top_MODE.sdc``
     - no

The committed views (commit 7cc3086) come from the top's layout after the
BIST sequencer change and the tile's layout of commit 67942b1, with these
hashes (SHA-256, first 12 digits):

.. list-table::
   :header-rows: 1

   * - file
     - hash
   * - ``build/efpga_top/final.odb``
     - ``653db082b685``
   * - ``build/efpga_top/final.spef``
     - ``b36affcc6768``
   * - ``build/efpga_top/final.gds``
     - ``8a0f2ee1b86a``
   * - ``build/efpga_tile/final.spef``
     - ``25e7b1dfb557``
   * - ``build/efpga_tile/efpga_tile_slow.lib``
     - ``8ff487d098a8``

Abstract
~~~~~~~~

The abstract is a ``CLASS BLOCK`` macro of 421.2 x 261.36 um. Its 349
signal pins are on M4 at the west edge, between y = 105.6 and 155.7 um,
centred on the spine. ``VDD`` and ``VSS`` are pins on the M9 straps, 368
a rail, 0.48 um wide and alternating at a 0.56 um pitch from x = 4.64 um.
They run from y = 4.31 um to 257.05 um (VDD) or 257.12 um (VSS). Every
layer from M1 to M9 is blocked over the whole die, so nothing routes over
the macro.

Timing views
~~~~~~~~~~~~

The timing views are written from the routed top with its extracted
parasitics and the tiles' own views, one corner a session, since a
session with several corners gives every view the slow clock-to-output.
Their constraints (``constraints/efpga_top/handoff_func.sdc`` and
``handoff_test.sdc``) are the sign-off ones with a 30 ps slew on every
input in place of the driving cell, whose delay would otherwise enter every
arc. The views carry no derate. The SoC applies its own on-chip variation
to their arcs, as our sign-off applied 5% to the tiles' views.

.. list-table::
   :header-rows: 1

   * - view
     - corner
     - constraints
   * - ``efpga_top_slow``
     - SS, 0.63 V, 100 C
     - ``func``, with a port slew
   * - ``efpga_top_typical``
     - TT, 0.70 V, 25 C
     - ``func``, with a port slew
   * - ``efpga_top_fast``
     - FF, 0.77 V, 0 C
     - ``func``, with a port slew
   * - ``efpga_top_test_slow``, ``_typical``, ``_fast``
     - as above
     - ``shift`` with ``scan_en`` free, with a port slew

The functional views also serve the ``config`` and ``bist`` modes, which
keep every port budget and only hold internal states. The test views cover
shift and capture at once. ``scan_en`` is left free and timed as an input
against ``cfg_clk``, so every arc is the worse of the two modes, and
``scan_en`` itself gets setup and hold arcs. They assume ``fabric_clk`` held
low, as sign-off's test modes do.

Every output has two ``rising_edge`` groups from its clock. The one with an
``sdf_cond`` holds the early times, the other the late ones, so a timer
that takes the smaller for hold and the larger for setup reads them right.
Each clock pin carries the minimum and maximum insertion delay of its tree.

A negative setup means that data may reach the pin after the clock edge,
because the macro's trees delay the capture by about half a nanosecond.
The table gives the arcs of the worst bit of each port group in the
committed views of commit 7cc3086, read from their tables at a 30 ps slew
and a 4 fF load, as ``make check-views`` reads them. The worst bit has the
largest setup, hold or late time and the smallest early time. Values are
in ps:

.. list-table::
   :header-rows: 1

   * - arc
     - clock
     - SS
     - TT
     - FF
   * - ``soc_in`` setup / hold
     - ``fabric_clk``
     - -154 / 327
     - -145 / 254
     - -140 / 215
   * - ``soc_out`` late / early clock-to-output
     - ``fabric_clk``
     - 871 / 730
     - 614 / 527
     - 471 / 412
   * - ``ring_in`` setup / hold
     - ``cfg_clk``
     - -189 / 278
     - -166 / 217
     - -149 / 185
   * - ``ring_out`` late / early
     - ``cfg_clk``
     - 681 / 632
     - 491 / 458
     - 382 / 359
   * - ``tdi``, ``tms`` setup / hold
     - ``tck``
     - 428 / -53
     - 276 / -31
     - 195 / -16
   * - ``tdo`` late / early
     - ``tck``
     - 330 / 306
     - 225 / 212
     - 165 / 159
   * - ``scan_in`` setup / hold (test)
     - ``cfg_clk``
     - -193 / 319
     - -168 / 245
     - -146 / 205
   * - ``scan_out`` late / early (test)
     - ``cfg_clk``
     - 1,134 / 638
     - 798 / 463
     - 612 / 363
   * - ``scan_en`` setup / hold (test)
     - ``cfg_clk``
     - 1,920 / 292
     - 1,240 / 224
     - 873 / 191
   * - insertion delay, least / most
     - ``fabric_clk``
     - 340 / 635
     - 254 / 461
     - 206 / 363
   * - insertion delay (functional)
     - ``cfg_clk``
     - 427 / 615
     - 320 / 452
     - 259 / 361
   * - insertion delay
     - ``tck``
     - 66 / 78
     - 52 / 61
     - 43 / 50

In the functional views ``scan_in``, ``scan_out`` and the three resets
carry the arcs of the paths that the functional constraints bound by one
period (the scan ports against ``fabric_clk``, each reset against its own
clock). They carry nothing in that mode, and the SoC may leave them untimed
there. The layout tool leaves exceptions that name a ``-through`` or
``-to`` point out of a view, so a view may be stricter than our constraints
where one of them relaxes a path, never looser.

``make check-views`` times a dozen ports of every view (the first and last
``soc_in`` and ``soc_out`` bits, ``soc_out_advance``, ring, JTAG and scan
ports) in the routed top under the view's constraints, each from the ideal
edge of its clock, and compares the worst path with the view's arc at the
port slew and load. The two must agree within 2 ps, about twice the error
of reading a view's tables between their points. On the views committed
here (commit 7cc3086) all 146 checks pass, and the largest difference is
1.2 ps (``scan_out[31]`` early at SS).

Netlists, parasitics, GDS and constraints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For flat timing the top's netlist takes the tile's netlist for each of its
eight ``efpga_tile`` instances, with the tile's parasitics on each. The
block RAMs are ``fakeregfile_128x64`` from the ASAP7 platform of
OpenROAD-flow-scripts, which has a typical view alone. Our sign-off derates
it by 10% at every corner, and figures that rest on it are estimates. The
kit's extraction rules have one corner, so one parasitics file a level
serves SS, TT and FF, as in our sign-off. The constraints of each mode are
written from the routed top, with every budget resolved to the register
nearest its clock's mean arrival, so they need no procs of ours.

The GDS holds the tiles' cells. The platform has no layout for the register
file, so its eight instances are empty cells in the GDS, and the SoC must
place the memory's own layout there.

Power and bumps
---------------

The macro is fed through a bump array over its whole area at a 50 um
pitch, 16 um pads, VDD and VSS alternating. The bumps land on the M9
straps. The array has 8 columns at x = 35.6 + 50c um and 5 rows at y =
30.68 + 50r um. A bump is VDD where r + c is even and VSS where it is odd,
so each rail has 20 bumps.

.. list-table::
   :header-rows: 1

   * - row (y, um)
     - c = 0 (35.6)
     - 1 (85.6)
     - 2 (135.6)
     - 3 (185.6)
     - 4 (235.6)
     - 5 (285.6)
     - 6 (335.6)
     - 7 (385.6)
   * - 4 (230.68)
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 3 (180.68)
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 2 (130.68)
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 1 (80.68)
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 0 (30.68)
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS

The figures below come from the whole sign-off runs of signoff-7 (the
tile) and signoff-9 (the top, commit 3a0ab81), over the workload's peak window at TT with ``cfg_clk`` at
5 ns: the last uninterrupted stretch of the bench's workload case, 117 ns
in which every element toggles and every block RAM reads and writes at each
edge. The register files count with the power of their Liberty view plus
1.2 mW each, so power and drop are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - measured
     - limit
   * - power of the macro at TT
     - 148.1 mW: eight tiles at 8.99 mW each, the spine's cells 28.8 mW,
       the register files 47.4 mW
     - none
   * - power of one tile at TT
     - 8.99 mW
     - none
   * - static drop in the top, VDD / VSS
     - 1.77% (12.4 mV) / 1.74% (12.2 mV), at a register file's own
       supply node
     - 2.0%
   * - static drop in the tile
     - 0.23% (1.59 mV) / 0.21% (1.50 mV)
     - 0.4%
   * - both levels together
     - 1.99%
     - 2.4% (3% at 1.25 times the workload)

The top's drop is worst at the register files' own supply nodes and in
the spine's rows beside them (standard cells up to 11.6 mV), while the
tiles' area stays under 6 mV. Sign-off counts each register file at 5.9 mW
(its Liberty view's 4.7 mW and the specification's 1.2 mW), where the
specification takes 1.2 mW per SRAM macro, so the figures are on the safe
side for the register files.

The drop is measured from ideal supplies at the bump pads, so the drop in
the SoC's package and bumps comes on top of it. The timing views hold no
power tables, so the SoC's power analysis must take these figures.

JTAG TAP
--------

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which
captures ``0001``. Every register shifts least significant bit first. The
registers are specified in "Cesme-EFPGA interface", section JTAG TAP.

.. list-table::
   :header-rows: 1

   * - code
     - instruction
     - data register
     - length
   * - ``0001``
     - IDCODE (after reset)
     - identification, ``0x2CE51001`` (release 1.1; release 1.0 answers ``0x1CE51001``)
     - 32
   * - ``1000``
     - BIST
     - start and results of the memory BIST
     - 25
   * - ``1001``
     - SCAN_SEL
     - ``test_mode``
     - 1
   * - ``1111`` and every other code
     - BYPASS
     - bypass
     - 1

What the SoC must keep
----------------------

Clocks
~~~~~~

* ``fabric_clk`` runs at up to 850 MHz, ``cfg_clk`` at up to 200 MHz and
  ``tck`` at up to 50 MHz, all asynchronous to each other. The macro has its
  own synchronizers for every crossing.
* Each clock was signed off with 35 ps of setup and 8 ps of hold
  uncertainty. A clock with more jitter at the macro's pins needs the
  timing repeated.
* ``fabric_clk`` must run whenever ``fabric_rst_n`` or ``cfg_rst_n`` is
  asserted or a command is sent on the ring, because the hold and its
  acknowledge pass through the fabric domain. In test mode the fabric
  domain runs from ``cfg_clk`` instead, and ``fabric_clk`` must stay low.
* The clock mux is a plain select, so ``fabric_clk`` must be held low while
  SCAN_SEL changes ``test_mode``, in either direction.

Resets and power-up
~~~~~~~~~~~~~~~~~~~

* Assert ``fabric_rst_n``, ``cfg_rst_n`` and ``trst_n`` together at power-up,
  with ``fabric_clk`` and ``cfg_clk`` running for at least 4 cycles.
  ``fabric_rst_n`` and ``cfg_rst_n`` pass two-flop synchronizers, so each
  takes effect, and ends, at the third or fourth edge of its domain's clock
  after the pin changes.
* Keep ``tck`` low when ``trst_n`` rises. The TAP has no synchronizer on
  ``trst_n`` and follows ``tms`` from the first ``tck`` edge.
* After power-up the configuration is unknown and the fabric stays held
  until the first complete LOAD on the ring.
* ``cfg_rst_n`` alone holds the fabric until the next complete load. Use it
  only to abandon a load or readback.

Ports
~~~~~

* Transfer on ``soc_in`` and ``soc_out`` only at ``fabric_clk`` edges where
  ``soc_out_advance`` is high. It is low while the fabric is held, in
  reset, stopped for readback or status capture, or running BIST, and it
  falls one cycle ahead, so no word is repeated or lost.
* The budgets outside the macro count from the mean arrival of the clock at
  the macro's port registers, which the timing views turn into arcs at the
  pins.

  .. list-table::
     :header-rows: 1

     * - ports
       - clock
       - budget, in and out
     * - ``soc_in``, ``soc_out``, ``soc_out_advance``
       - ``fabric_clk`` (``cfg_clk`` in test mode)
       - 590 ps
     * - ``ring_in``, ``ring_in_valid``, ``ring_out``, ``ring_out_valid``
       - ``cfg_clk``
       - 2.0 ns
     * - ``tdi``, ``tms``, ``tdo``
       - rising edge of ``tck``
       - 10 ns
     * - ``scan_in``, ``scan_out``, ``scan_en`` (shift and capture)
       - ``cfg_clk``
       - 2.0 ns

* Sign-off drove every input from a ``BUFx2_ASAP7_75t_R`` and loaded every
  output with 4 fF. The views allow a transition of up to 298 ps at
  ``tck``, 305 ps at ``cfg_clk`` and 318 ps at every other input, and a
  load of up to 92 fF on an output.

JTAG and test
~~~~~~~~~~~~~

* ``tdo`` is launched on the rising edge of ``tck`` and driven at all
  times. The 10 ns budget assumes that the SoC samples it one full period
  later. Where ``tdo`` drives a package pin, the SoC must retime it on the
  falling edge of ``tck`` and tri-state it outside the Shift states, as
  IEEE 1149.1 requires at a pin.
* The IDCODE manufacturer field is 0 and should be replaced by the
  integrator's own code in ``jtag_tap``.
* In scan test the SoC drives ``cfg_clk`` as the test clock at up to
  200 MHz, sets ``test_mode`` through SCAN_SEL and drives ``scan_en`` and
  the 32 chains. It times these ports with the test views. The chains,
  patterns and tester file are in "Cesme-EFPGA production test".
* The tester file and the BIST vectors of each release read IDCODE first
  and stop with a plain failure at that read on a part of another release.
  Release 1.1 answers ``0x2CE51001`` and release 1.0 ``0x1CE51001``, and the
  scan capture responses of the two differ, since release 1.1 adds the
  block RAM test points. The top's layouts after release 1.1 (commits
  5b219f4 and 22a26be) have other chains and still answer ``0x2CE51001``,
  so a tester file must be the one built from its own layout's netlists.
* In test mode each block RAM's read data, and so any ``soc_out`` bit or
  fabric input that the configuration routes from it, shows the block RAM's
  control register, which takes the write data of every ``fabric_clk``
  edge, with its low byte XOR the observation register ("Cesme-EFPGA
  interface", section Block RAM). Functional mode is unchanged. The test
  points add no port and no pin level: ``test_mode`` still comes only from
  SCAN_SEL.

Physical
~~~~~~~~

* Every signal pin is on the west edge of the macro on M4, centred on the
  spine.
* The macro uses M1 to M9. Routing over the macro is not allowed.
* Every bump of the array above must be placed and connected, since the
  drop was measured with all of them. The macro has no other supply pins.
* The macro's own drop is budgeted at 2.4% at the peak workload (0.4% in
  the tiles and 2.0% in the spine and top grid), which is 3% at 1.25 times
  that workload. The top's share is 1.77% at the peak (section Power and
  bumps).

Open points
-----------

* The views were written again from the top's final layout of commit
  22a26be, and the top's whole run compares them with those it builds
  (``rebuilt``).
* The static drop at the peak workload is within the limits, 1.77%
  against 2.0% at the top and 1.99% against 2.4% for both levels together
  (``runs/top_grid_1.rst``); the drop in the SoC's package and bumps is not
  in these figures.
* The view check samples a dozen ports of each view, not all 349.
* Sign-off holds ``scan_en`` constant in its shift and capture modes, so the
  ``scan_en`` arcs of the test views were judged only by the view check,
  not by sign-off.
