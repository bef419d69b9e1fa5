Cesme-EFPGA plan
================

Cesme-EFPGA is an embedded FPGA macro in ASAP7. Eight logic tiles stand in
two rows of four, above and below a horizontal spine. The spine holds the
level-link crossbar, the SoC user ports, eight block RAMs, the configuration
ring controller, the JTAG TAP and the memory BIST. Everything that the user
sees runs on ``fabric_clk`` at 850 MHz (1.176 ns) at the slow corner (SS,
0.63 V, 100 C).

The macro is built in two levels. ``efpga_tile`` is hardened once and placed
eight times. ``efpga_top`` holds the spine logic, the SRAM wrappers and the
eight tile macros. The ports, registers and command set are in
"Cesme-EFPGA interface". The switch element follows "VLSI Design and
Implementation of a High-Speed Multicast Switch Fabric" (Li, Venkatesan and
Heys), section II.

Logic element and cluster
-------------------------

A cluster holds ``ELEMENTS_PER_CLUSTER`` logic elements (8). An element is a
LUT4 and one flip-flop, and its output is always registered. The LUT output
is ``lut[{in3, in2, in1, in0}]`` for the 16 truth-table bits ``lut[15:0]``.
The flop loads 0 while the fabric is held or in reset.

Each element input has a 5-bit select over the cluster's 20 candidates:

.. list-table::
   :header-rows: 1

   * - select
     - candidate
   * - 0 to 11
     - cluster network input 0 to 11
   * - 12 to 19
     - element 0 to 7 of the same cluster (its flop output)
   * - 20 to 31
     - constant 0

An element therefore carries 36 configuration bits. A cluster also has a
status byte, one bit per element, which ``cfg_capture`` loads from the
element flops.

Tile network
------------

A tile has 16 clusters in a 4 x 4 grid of four quads. Cluster ``c = 4q + k``
is cluster ``k`` (0 to 3) of quad ``q`` (0 to 3). Quad ``q`` is at grid
position (``q mod 2``, ``q div 2``) and cluster ``k`` at (``k mod 2``,
``k div 2``) inside it, with x towards east and y away from the south edge.

The network is built from 4 x 4 switch elements. Output ``o`` (0 to 3) of a
switch element is a 4:1 mux over its inputs 0 to 3, steered by two
configuration bits. Outputs 0 and 1 are the regular and alternate links of
the first destination, outputs 2 and 3 those of the second. There are no
tags and no arbitration. Below, ``u1[q][m]`` and ``t1[q][m]`` are the up and
turned links of quad ``q`` at up level 1, ``t2[m]`` the turned links of up
level 2, and ``d2[q][r]`` the links from down level 2 into quad ``q``.

.. list-table::
   :header-rows: 1

   * - stage
     - element
     - input i
     - output o
   * - up level 1, quad q
     - s = 0 to 7
     - element s of cluster i of quad q
     - o = 0, 1: ``u1[q][2s + o]``; o = 2, 3: ``t1[q][2s + o - 2]``
   * - up level 2
     - n = 0 to 15
     - ``u1[i][n]``
     - ``t2[4n + o]``
   * - down level 2
     - p = 0 to 31
     - i = 0: ``t2[p]``, 1: ``t2[p + 32]``, 2: ``down_link[p]``, 3:
       ``down_link[p + 32]``
     - o = 0, 1: ``d2[p mod 4][2 (p div 4) + o]``; o = 2, 3:
       ``d2[(p + 1) mod 4][16 + 2 (p div 4) + o - 2]``
   * - down level 1, quad q
     - s = 0 to 11
     - ``L[12i + s]``, where ``L[0..31] = d2[q][0..31]`` and
       ``L[32..47] = t1[q][0..15]``
     - network input s of cluster o of quad q

The up-links leave from registers at the south edge. ``up_link[3n + o]``
registers ``t2[4n + o]`` for n = 0 to 15 and o = 0 to 2, and the 16
shortcuts ``up_link[48 + 4q + k]`` register ``u1[q][4k + 1]``, the alternate
up output of up-level-1 element 2k. Every ``down_link`` bit is registered at
the south edge before it enters down level 2.

The longest path inside a tile runs from an element flop through up level 1,
up level 2, down level 2, down level 1, an input mux and a LUT to an element
flop, and must close in one cycle.

Reachability
~~~~~~~~~~~~

The wiring above gives these paths, which the reference model and the
testbench use to route their bitstreams.

* Element e of any cluster of quad q reaches network inputs
  ``2 ((e + 4) mod 6)`` and ``2 ((e + 4) mod 6) + 1`` of every cluster of
  quad q through ``t1`` and down level 1 alone. Elements e and e + 6 share
  those two inputs.
* Element e reaches up-level-2 elements 2e and 2e + 1, hence
  ``t2[8e .. 8e + 7]``, which reach down-level-2 elements feeding every
  quad, and so every cluster of the tile in one cycle.
* Element e reaches ``up_link[6e .. 6e + 5]``. Element 2k of any cluster
  of quad q also reaches the shortcut ``up_link[48 + 4q + k]``.
* ``down_link[j]`` reaches every cluster of quads ``j mod 4`` and
  ``(j + 1) mod 4`` through down levels 2 and 1.

Spine
-----

Tile ``t`` is in row ``r = t div 4`` (row 0 above the spine) and column
``x = t mod 4`` (column 0 at the west end). Block RAM ``b`` stands under
column ``b div 2``. The spine has one register stage between the tiles.
``soc_in`` is registered before the muxes. Each down-link and ``soc_out``
bit is an 8:1 mux with a 3-bit select, followed by a register. ``(x, r)``
names the tile at column x and row r, ``up(x, r)[j]`` its ``up_link[j]``,
``rd(b)[j]`` bit j of block RAM b's read data, and ``si[j]`` the SoC input
register j.

.. list-table::
   :header-rows: 1

   * - select
     - ``down_link[j]`` of tile (x, r)
     - ``soc_out[64h + j]``
   * - 0
     - ``up(x, 1-r)[j]``
     - ``up(0, h)[j]``
   * - 1
     - ``up(x xor 1, r)[j]``
     - ``up(0, 1-h)[j]``
   * - 2
     - ``up(x xor 1, 1-r)[j]``
     - ``up(1, h)[j]``
   * - 3
     - ``rd(2x)[j]``
     - ``up(1, 1-h)[j]``
   * - 4
     - ``rd(2x+1)[j]``
     - ``rd(0)[j]``
   * - 5
     - ``si[64r + j]``
     - ``rd(1)[j]``
   * - 6
     - j < 32: ``up(x xor 2, r)[j]``; j >= 32: ``up(x xor 2, 1-r)[j-32]``
     - j < 32: ``up(2, h)[j]``; j >= 32: ``up(3, h)[j-32]``
   * - 7
     - j < 32: ``up(x xor 3, r)[j]``; j >= 32: ``up(x xor 3, 1-r)[j-32]``
     - ``rd(2+h)[j]``

Every tile has direct candidates from each of the other seven, so an
element reaches an element of any other tile in 4 cycles (up-link register,
spine register, down-link register, element).

Block RAM ports
~~~~~~~~~~~~~~~

The SRAM inputs have no spine register, since the SRAM's own input
registers serve. Each of the six fields of block RAM b (column x = b div 2)
has a 3-bit select. A field takes its bits from an up-link group at a fixed
offset:

.. list-table::
   :header-rows: 1

   * - field
     - width
     - bits of the group
   * - write data
     - 64
     - 63:0
   * - byte mask
     - 8
     - 31:24
   * - write address
     - 7
     - 6:0
   * - read address
     - 7
     - 14:8
   * - write enable
     - 1
     - 16
   * - read enable
     - 1
     - 17

.. list-table::
   :header-rows: 1

   * - select
     - group
   * - 0
     - ``up(x, 0)``
   * - 1
     - ``up(x, 1)``
   * - 2
     - ``up(x xor 1, 0)``
   * - 3
     - ``up(x xor 1, 1)``
   * - 4
     - ``si[63:0]``
   * - 5
     - ``si[127:64]``
   * - 6
     - all ones
   * - 7
     - all zeros

Select 6 holds an enable or a mask at 1 while the up-links toggle, as the
peak workload needs. A read of an address and a write of the same address
at one edge returns zeros, as the interface document states.

Configuration bitstream
-----------------------

The bitstream layout (positions, lanes, segment order) is in the interface
document. Here are the segments' bit lists. Select fields are stored least
significant bit first.

Tile segment (5,760 bits, 720 positions):

* Clusters 0 to 15 in order, 296 bits each. In cluster c, bit
  ``n = 8f + e`` (f = 0 to 36, e = 0 to 7) is field bit f of element e:
  f = 0 to 15 is ``lut[f]``, f = 16 to 35 is bit ``(f - 16) mod 5`` of the
  select of input ``(f - 16) div 5``, and f = 36 is the element's status
  bit. Element e thus sits in lane e.
* Then the 128 switch elements, 8 bits each: up level 1 (quad 0 to 3,
  element 0 to 7), up level 2 (0 to 15), down level 2 (0 to 31), down level
  1 (quad 0 to 3, element 0 to 11). Bit ``2o + b`` is bit b of output o's
  select.

Spine segment A (1,032 bits, 129 positions): for x = 3 down to 0, the 64
down-link selects of tile (x, 0) (``down_link[0]`` first), then the six
field selects of block RAM 2x in the order of the field table; then the
selects of ``soc_out[0]`` to ``soc_out[63]``. Spine segment B is the same
with tile (x, 1), block RAM 2x + 1 and ``soc_out[64]`` to ``soc_out[127]``.

Configuration bits drive fabric logic continuously. The controller shifts
only with the fabric held in reset (clock running) or with its root clock
gated, and frees the fabric (clock running and hold released) at least 4
``cfg_clk`` cycles after the last shift. The clock may restart under an
acknowledged hold at any time, even as a readback begins, since held flops
take their reset value whatever the configuration. In normal operation the
bits are therefore quasi-static: a path from a configuration flop into a
``fabric_clk`` flop is never captured within 4 ``cfg_clk`` cycles (20 ns) of
a change. Two parts of the controller each keep the 4 cycles alone: the
settling count of 4 quiet cycles, and the flush of command bytes sent before
an answer, which lets a RUN act no earlier than 4 cycles after the last
shift of a load or readback. With both, the fabric is freed 5 cycles after
the last shift at the earliest. The unit bench of ``make check-settle``
asserts the rule from random command sequences. This is the one written
reason for the ``set_max_delay`` bound of 5.0 ns with hold cut on those
paths in ``func``, ``config`` and ``bist``. In ``shift`` and ``capture`` both
trees run from ``cfg_clk``, and those paths are timed as ordinary
single-clock paths.

Fabric control
--------------

The fabric domain's control logic runs on the ungated ``fabric_clk`` (after
the test-mode clock mux, before the root clock gate). It takes the
controller's hold and stop requests through synchronizers and sets:

* the effective hold, which is the hold request, or the synchronized
  ``fabric_rst_n``, or a running BIST. It reaches the user logic through
  registers: the spine's user-reset register and each tile's input
  register.
* the root clock gate enable, which is the inverse of the stop request, or
  a running BIST.
* the block RAM user-enable register, which falls with the spine's
  user-reset register and rises only with ``soc_out_advance``, so that
  neither a half-loaded configuration nor the spine's reset registers can
  read or write a block RAM.
* ``soc_out_advance``, high when the next edge passes the root gate and the
  effective hold is released.

The tiles register their reset input once more, so the spine's user
registers, the block RAM user enable and ``soc_out_advance`` take the hold
from the same stage as the tiles' input registers. Every user register of
the macro therefore enters and leaves the hold at the same edge.

The hold and stop acknowledges return to the controller through
synchronizers, after the hold has reached the tiles and the block RAM enable
register, and after the clock gate has taken the new enable.

The BIST sequencer also runs on the ungated clock. A start arrives from the
TAP as a level request with an acknowledge (four-phase), so the request is
seen whatever the fabric is doing. ``fabric_rst_n`` resets the sequencer
but not its side of the handshake, so a request that the TAP still holds
is not taken twice.

``fabric_rst_n`` and ``cfg_rst_n`` pass a two-flop synchronizer in both
directions, and the logic behind it resets synchronously. Every register of
a domain therefore takes the reset at one edge, wherever the pin's edge
falls in the clock cycle.

Clocks
------

``fabric_clk``, ``cfg_clk`` and ``tck`` enter on the west edge and are
asynchronous to each other. A clock mux wrapper selects ``cfg_clk`` for the
fabric tree when ``test_mode`` is set, and a clock gate wrapper at the root
stops the user fabric for readback and status capture. Each clock has its
own tree. The top's trees balance the spine's registers and the SRAM clock
pins against the tiles' insertion delay.

In ``shift`` and ``capture``, both tile clock pins carry ``cfg_clk``,
through different trees at the top. The tile is signed off with a test-mode
skew budget of 75 ps between its ``fabric_clk`` and ``cfg_clk`` pins, which
its constraints add to the hold uncertainty of paths between the two trees
only. A hold check between the trees sets the late arrival at one pin
against the early arrival at the other. The top's two trees are about
200 ps long at FF and 330 ps at SS, and the 5% derates part their early
and late arrivals by about 35 ps at FF and 60 ps at SS, so the top aligns
each tile's two pins within 15 ps on average and the flat timing check
holds the early-to-late skew within 75 ps.

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - held by case analysis
   * - ``func``
     - all three at their periods
     - ``test_mode`` = 0, ``scan_en`` = 0, BIST idle
   * - ``config``
     - all three
     - as ``func``, and the fabric hold asserted
   * - ``shift``
     - ``cfg_clk`` at 5.0 ns drives every flop
     - ``test_mode`` = 1, ``scan_en`` = 1
   * - ``capture``
     - ``cfg_clk`` at 5.0 ns drives every flop
     - ``test_mode`` = 1, ``scan_en`` = 0
   * - ``bist``
     - ``fabric_clk``, ``tck``, ``cfg_clk``
     - ``test_mode`` = 0, ``scan_en`` = 0, BIST owns the SRAM ports, fabric
       hold asserted

Floorplan and budgets
---------------------

Tile
~~~~

The tile is square at 52% utilization, measured on the routed database as
standard cells and taps over the core, fill excluded. The scan swap (about
11% more flop area), the clock trees, the scan-enable tree and hold repair
add about a fifth to the synthesized area (1.19 on the routed tile, once
the test-mode skew budget was confined to paths between the trees), so the
side is the square root of 1.18 times the synthesized area over 0.52. The
synthesis gives 3,610 um2, hence 90.5 um, which the floorplan rounds up to
the 2.16 um grid of 8 rows and 40 sites: a 90.72 um core in a 95.04 um die.
The outline is computed from the netlist until RTL freeze and then joins
the limits.

Global placement packs the tile's cells to a density of 0.62, so the
logic sits as a disc in the core and its corners stay empty. Spread to
0.55, the placed and globally routed slack were unchanged (+54 ps placed,
-2 against -8 ps at global route), but the wire grew by 3.6%, hold repair
after the trees needed 1,593 buffers instead of 782, and the routed setup
slack fell from +19.6 to +5.9 ps. The corners hold no logic that needs
them, so we keep 0.62.

Level-link pins, clocks and controls are on the south edge, 134 pins over
about 95 um, so one pin per 0.7 um on M4 and M5. Ring and scan inputs are
on the west edge and their outputs on the east edge at the same heights,
so that neighbours meet straight across a channel. The level-link
registers sit in a five-row band along the south edge. The tile routes on
M1 to M6 and has its supply pins on M6.

The level-link budgets leave 1,176 - 765 = 411 ps inside the tile for a
port flop's clock-to-output or setup and its wire to the pin. The spine's
register and its wire across the macro take the 765 ps outside.

Top
~~~

Four tiles and three channels of 10.8 um make 4 x 95.04 + 3 x 10.8 =
412.56 um, and two rows and the spine 2 x 95.04 + 62.64 = 252.72 um. With a
4.32 um margin for the outer ring and scan wires the die is 421.2 x
261.36 um.

Every horizontal top net runs inside the spine on M2, M4 or M6, since the
tiles block M1 to M6 and M7 runs vertically. The candidate lists keep most
nets local. These are the nets that cross each vertical cut between tile
columns:

.. list-table::
   :header-rows: 1

   * - cut
     - up-links
     - ``soc_in``
     - RAM read data to ``soc_out``
     - BIST and control
     - total
   * - column 0 to 1
     - 384 (all of columns 0 and 1, bits 0 to 31 of columns 2 and 3)
     - 128
     - 128 (RAMs 2 and 3)
     - about 60
     - about 700
   * - column 1 to 2
     - 256 (bits 0 to 31 of every tile)
     - 128
     - 0
     - about 60
     - about 444
   * - column 2 to 3
     - 384 (all of columns 2 and 3, bits 0 to 31 of columns 0 and 1)
     - 128
     - 0
     - about 60
     - about 572

The BIST compares read data beside each macro, so only one mismatch bit
per macro crosses the spine. Each um of spine carries about 25.9 M2, 20.8
M4 and 15.6 M6 tracks, but beside a register file (33.6 um tall, M1 to M4
blocked) only M6 and the M2 and M4 tracks above and below it are free.
Taking a quarter of every layer for the router's derating and the power
grid, and holding the worst cut to 70% of the rest, the spine needs
33.6 + (700 / 0.7 / 0.75 - 33.6 x 15.6) / 62.3 = 46.6 um. We take 62.64 um
(29 steps of the 2.16 um grid), which leaves room for the clock and
scan-enable trees, for repair buffers and for the M6 power straps. At
60.48 um global routing left two register-file pairs one M6 track short.

The spine's supply comes down from the M8 and M9 mesh through M7 straps at
a 10.8 um pitch. M5 and M7 both run upright, so four pairs of M6 straps
cross the spine, an eighth of its height from its edges and a quarter of
it apart, none at the crowded middle; the two inner pairs stop at the
register-file pairs. The spine's 0.12 um M5 straps stand at 2.7 um, half
the tile's pitch, for the spine's current density at the peak workload.
Rows stop 1.35 um above and below each macro, so that the outermost rail
of every row meets the M5 straps. Each register file draws its current
through 45 M4 rails a net, which the spine's M5 straps cannot carry tens
of um, so each has its own grid: four pairs of 0.312 um M5 straps, three
pairs of M6 straps, one at its middle (6% of its M6 tracks, since M6 is
the one horizontal layer across a pair), and two pairs of M7 straps,
joined to the M8 mesh.

Power
~~~~~

The static drop limit is 3% per rail at 1.25 times the peak workload, which
is 2.4% at the peak workload itself, since static drop scales with current.
The two levels add, so it is split as 0.4% inside the tile, which is fed
over its whole area from M6, and 2.0% at the top, which has half the bumps
of the 50 um array on each rail. The peak workload toggles every switch,
input mux and LUT node; we estimate about 15 mW a tile and 150 to 180 mW
for the macro at the typical corner, about 1.5 W/mm2, with 1.2 mW for each
SRAM.

Test
----

Scan replaces every flop except the TAP's own, which hold ``test_mode``.
ASAP7's scan flop has
only QN, so chains invert. Each tile has 16 chains from ``scan_in[15:0]`` on
its west edge to ``scan_out[15:0]`` on its east edge, balanced within one
flop. Each chain runs once through fabric-tree flops and once through
ring-tree flops, each run ordered by placement, so it changes tree once. A
lockup latch sits at that change and at the chain's end, since the next
partition follows. At the top, chain j (0 to 31) enters on ``scan_in[j]``,
passes chain j mod 16 of the four tiles of row j div 16 from west to east,
then a segment of the spine's own flops, and leaves on ``scan_out[j]``. No
chain ends on the first stage of a synchronizer, the reset synchronizers'
included. The test protocol, the
chain lists and the tester files are specified in "Cesme-EFPGA production
test".

Scan can neither load a register file nor observe one in a single capture
cycle, so each block RAM wrapper has two test points, active only with
``test_mode`` set.

* An 8-bit observation register takes, at each ``fabric_clk`` edge in test
  mode, the XOR fold of the 88 bits at the memory's input pins. It observes
  the logic in front of the memory; its flops are scanned like every other,
  and in functional mode it holds.
* A 64-bit control register sets the logic behind the memory and observes
  the write data. It takes the write data at the memory's pins at every
  ``fabric_clk`` edge, in both modes, with no multiplexer in front, since
  a functional leg there could not be tested. In test mode the read data
  (and the BIST compare) take the control register, with the observation
  register XOR its low byte. Every read-data bit thus has a scanned flop of
  its own, and a capture observes every write-data pin on its own, where
  the fold cancels a fault that flips an even number of pins in one group
  (the BIST's broadcast write data flips eight in each). In functional mode
  the control register drives nothing and the read data is the memory's.

A first control register held in test mode and followed the memory's read
data in functional mode. Its multiplexer's functional leg was untestable,
and the spine's coverage fell to 88.76% (production test, section
Coverage), so the register was changed to the form above. With that form
the spine's coverage is 90.24%, still under the usual 95%, and the macro's
97.06% (commit 5b219f4).

The functional constraints hold ``test_mode`` at 0, so in functional mode
the test points add a multiplexer to the read path (with the XOR on the
low byte's test leg, which synthesis merges with the collision zeros into
two cells there) and a fan-out to each memory input. No cell is added
between the fabric and the memory's input pins, since an XOR there, tried
first, cost 48 ps of setup at the write enables. Eight wrappers add 512
control flops to the 64 observation flops already in the spine's chains,
16 a chain at the top. The cells and area they add are in "Cesme-EFPGA
design review", row S10. The memory itself is tested by the BIST.
