First whole sign-off of the top
===============================

The routed top of commit 313a8e3, with the tile of the same commit as its
macro, was run through every group but the function group:
``signoff run signoff/efpga_top.toml --only logic,timing,layout,decks``
on a copy of the database. The run was still in its DRC and clock checks
when these lines were written; they are not recorded here.

::

    PASS  size, structure, equiv, placement, grid, power, rtl, lvs, macros,
          parasitics, corners, constrained, exceptions, sdc, routing
    PASS  slack        105 of 105 items passed
          note: paths that touch fakeregfile_128x64 are estimates: the
                timing views are typical only
          note: timed by the project's Liberty views as given, not flat:
                efpga_tile
    FAIL  crossings    4 of 8 items passed
          fail unlisted/func: 5722 crossings with no [[crossing]] entry
    FAIL  electrical   30 of 31 items passed
          fail port_buffers: 1 ports meet logic with no buffer or pad
               between: fabric_clk
    FAIL  ir           0 of 2 items passed
          fail drop/VDD: 209.56 % (at most 2), 1.47e+03 mV at
               g_bram[7].u_bram.u_macro (389.74, 134.16)

Setup and hold are met in all five modes at the slow, typical and fast
corners, with the tiles timed by their own views. Paths through the
register files rest on their typical-only view with a 10% derate and are
estimates.

Diagnosis of the three failures:

* Crossings. The top's configuration has no ``[[crossing]]`` entries yet.
  The command's drafts name the expected schemes: the level handshakes
  between the ring controller, the fabric control, the BIST and the TAP as
  synchronizers, the two reset synchronizers, BIST pass and fail
  qualified by the synchronized done, the spine's configuration bits as
  static, ``trst_n`` released directly, and the scan wires between tiles.
  Each entry needs its reason, and the checker then verifies the
  structure.
* Port buffer. ``fabric_clk`` goes straight into the test-mode clock mux.
  The top constraints find the mux as the port's only load, so a buffer
  there needs the constraints to walk from the port through buffers to
  the first other cell; the tree builder can then buffer the port net.
* IR drop. A drop of 1.47 V at block RAM 7, more than the supply, means
  that the spine's supply reaches the upper grid through almost nothing.
  Reading the grid shows why: M5 and M7 both run vertically, and their
  straps (offsets 2.7 and 5.4 um) never cross, so the spine's rails, its
  M5 straps and all eight register files meet the M7 to M9 grid through a
  single via stack per net at about x = 107 um. A macro grid over the
  register files would not mend that. The grid needs a real M5-to-M7
  connection, for example short M6 straps over the spine. The same stack
  blocks M6 across the spine at that x. IR was not run again after the
  later change of the M8 and M9 strap widths.

Not run: the function group at the top in this run (bench and mutants pass
in function-1; coverage and gate simulation have not been run), and the
project group.

After this run the configuration gained the top's crossing list, each
entry with its reason. ``--only crossings`` on the same database then
passed 15 of 15 items. The static and ``other`` entries (configuration
bits, scan wires, ``trst_n`` and the held acknowledges in ``config`` and
``bist``) are taken on their reasons and not verified by the command.

Weaknesses seen in this pass and not yet mended:

* The floorplan check reports wires on M1 in the routed DEFs, where the
  DEF writes each via as starting on M1 and there is no M1 wire. CI runs
  the check on placed DEFs only, where it passes.
* The tile's shift and capture constraints add the 30 ps pin-skew budget
  to every hold path, not only to those between the two trees. That cost
  about 8,100 delay cells (23% of the tile's cells) and took the routed
  cell area to 1.33 times the synthesized area, against the 1.25 that the
  outline assumes. A clock on each pin in the test modes, with the extra
  uncertainty only between them, would be the better constraint.
