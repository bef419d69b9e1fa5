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
  The flow must put a buffer between the port and the mux.
* IR drop. A drop of 1.47 V at block RAM 7, more than the supply, points
  to supply pins that reach the grid through almost nothing or not at
  all. We have not yet looked at the grid around the register files; the
  likely fix is a macro grid over each pair down to its M4 supply pins.

Not run: the function group at the top in this run (bench and mutants pass
in function-1; coverage and gate simulation have not been run), and the
project group.

After this run the configuration gained the top's crossing list, each
entry with its reason. ``--only crossings`` on the same database then
passed 15 of 15 items. The static and ``other`` entries (configuration
bits, scan wires, ``trst_n`` and the held acknowledges in ``config`` and
``bist``) are taken on their reasons and not verified by the command.
