Closure: whole sign-off of both levels on one commit
====================================================

This pass ends with one whole sign-off run of the tile and one of the top
on the same commit and the same layouts, and the project's own checks on
that commit's final netlists. The locked limits gained the outline of
each level as a goal. Every stage ran with 8 threads of the layout tool,
so the results repeat exactly. The tile's layout is the one of commit
67942b1; the top was laid out again after the BIST sequencer change
below.

Changes and their causes
------------------------

.. list-table::
   :header-rows: 1

   * - seen
     - cause
     - change
   * - memory fault runs on the RTL: ``mask_ignored macro 1 (byte 0 written
       whatever its mask): done ff, pass ff, fail 00``, and the same for
       read address bit 0 stuck at 0 and at 1
     - the mask pass wrote each even byte, outside its mask, with the value
       it already held; a read-write element reads address a while it
       writes a - 1, so with read address bit 0 stuck the read met a word
       holding the expected value
     - a new mask element writes the even bytes against their mask while
       they hold ones, and March C- writes odd words inverted (a
       checkerboard of words), with M5 rewriting zeros so that the test
       still leaves every word zero; 77 of 77 RTL fault cases then fail
       their macro alone, and BIST takes 1,555 cycles (interface and RTL
       changed at 92b6f9f and 1927378)
   * - top global placement stopped: ``scan stitch: every run order of
       chain 6 ends on a synchronizer first stage``
     - in the rebuilt netlist the spine zone of chain 6 held one flop of
       the ungated fabric tree, and it was a synchronizer's first stage
     - a zone in which a tree has only first stages hands them to the
       next zone; ``scan stitch: 1 synchronizer first stages move from
       zone 6 to zone 7`` (commit 13eef81); the tile's stitch is
       unchanged and its rebuilt global placement is identical
   * - top ``rebuilt``: ``fail handoff/lib/efpga_top_fast.lib: 1 entries
       differ from build/handoff/lib/efpga_top_fast.lib``
     - the committed hand-off views came from the layout before the BIST
       change
     - views written again from the new layout (``make handoff``,
       ``make handoff-update``, commit 7cc3086)
   * - top ``record``: ``fail cell_area_um2: 3855.6, recorded as 3717.1
       (within 74.3)`` and ``fail excepted_endpoints: 15416, recorded as
       15384``
     - the new layout moved the top's figures
     - recorded again from the new layout by ``--only
       size,placement,routing,power,slack,constrained,exceptions
       --record`` and ``--only design,bench --record`` (commit 3da4d00),
       so that the whole runs compare against them
   * - surviving mutants (three at the top, one in the tile)
     - the bench had no case that shows them
     - new bench cases, listed under Mutants below
   * - the bench's twelve top runs took 31 to 40 s together against the
       40 s that sign-off allows
     - ``fabric_clk`` ran at full speed through every ring load and
       readback, with the fabric held and nothing to compare
     - ``fabric_clk`` runs at 30 ns while the ring shifts with the fabric
       held or stopped, and returns to its period 16 bytes before the last
       shift, so every release check still meets a fast fabric; 20.6 s
       together in a bench-only run, 33.9 s before (commit 1dbceef)

Tile placement density
~~~~~~~~~~~~~~~~~~~~~~

The routed tile shows its cells as a disc with empty corners, since global
placement packs them to a density of 0.62 on a 52% core. The tile was laid
out again with 0.55, from the same netlist and floorplan, and compared
stage by stage (``fabric_clk`` setup at SS from the flow's reports, in
ps):

.. list-table::
   :header-rows: 1

   * - stage
     - density 0.62
     - density 0.55
   * - detailed placement
     - +54.0
     - +54.0
   * - clock tree
     - +0.8
     - +2.2
   * - global route
     - -7.6
     - -2.0
   * - routed, after the ECO stage
     - +19.6
     - +5.9
   * - placed wire (HPWL), routed wire
     - 77,698 um, 105,787 um
     - 80,498 um, 110,604 um
   * - hold buffers after the trees
     - 782
     - 1,593
   * - cell area
     - 4,364 um2
     - 4,425 um2

Spreading gained nothing at placement or global route that the routed
tile kept, and cost wire, hold buffers and 14 ps of routed slack, so the
density stays at 0.62. The plan states the reason (commit e685df8).

Mutants
~~~~~~~

The four survivors of the last pass, each with the bench case that now
kills it or the reason that no port can show it:

.. list-table::
   :header-rows: 1

   * - survivor
     - outcome
   * - tile, ``switch_element.sv:10``: input 0 of
       ``down1_quad[1].down1[4]`` stuck at 0
     - killed by ``+test=selects``: two more tile 0 configurations select
       ``s ^ 1`` and ``s ^ 2``, so over the four cases every switch
       output takes every input once (``case selects3 edge 5: soc_out
       7df7ea5a..., model 7df7ea52...``)
   * - top, ``bist_sequencer.sv`` (now line 243): ``phase == MARCH`` stuck
       at 1 in the write enable
     - killed by ``+test=bist``: the block RAMs are filled with user data
       first, and a test ended by ``fabric_rst_n`` at the second edge
       after ``bist_busy`` rises must leave every word as written; on the
       mutant the warm-up writes zeros to words 0 and 1 (``block RAM
       read: soc_out 0000..., expected 5dff541f...``)
   * - top, ``ring_controller.sv:173``: bit 0 of the LOAD code inverted
       where ``refuse`` decodes it
     - equivalent: ``refuse`` is read only into the status byte, which is
       built only when ``answer`` is 1. The mutant moves byte 0x01 to the
       default item (``refuse`` = 1) and byte 0x00 still meets the earlier
       STATUS item; in the cycle of a LOAD byte ``answer`` is 0, and the
       LOAD's answers come later from states where ``refuse`` is 0 in both
       designs. Every register's next value is the same in every state
   * - top, ``bist_sequencer.sv`` (now line 192): the warm-up test
       ``step == WARMUP_CYCLES`` inverted for ``element``
     - equivalent: a start is accepted only with ``busy`` low, when
       ``element`` is 0 or 12. The mutant loads 0 one edge early, so the
       designs differ for one cycle, in which the write enable is low
       (the phase is not March) and only the write data pins see the
       difference; from the end of the warm-up the state is the same

The tile's mutants in this pass's whole run: 30 of 30 and 20 of 20 in
control. The top's are in its whole run below. The two equivalence
arguments were checked by running the twelve top bench runs on a copy of
the RTL with each mutation, which all pass, and not by a formal proof.

Bench time
~~~~~~~~~~

Per-run times of the top's twelve runs in seconds, from bench-only
sign-off runs at ``-j 2``, back to back at a load average of 8 to 9:

.. list-table::
   :header-rows: 1

   * - run
     - before
     - after
   * - workload
     - 3.76
     - 2.99
   * - latency
     - 1.21
     - 0.85
   * - random1, observe1
     - 4.23
     - 2.20
   * - random2, observe2
     - 4.49
     - 2.79
   * - readback
     - 4.46
     - 2.10
   * - fabric_reset
     - 2.99
     - 1.54
   * - cfg_reset
     - 5.06
     - 2.16
   * - tap
     - 1.91
     - 0.99
   * - bist
     - 2.25
     - 0.89
   * - collision
     - 2.27
     - 1.41
   * - soc
     - 1.81
     - 1.04
   * - fault
     - 0.14
     - 0.15
   * - total
     - 34.56
     - 19.09

Single runs vary by up to half with the machine's load. The tile's two
runs take 7.3 s together (workload 3.9 s, selects 3.5 s). The bench's
figures are unchanged: 1,024 evaluations a cycle, 1 and 4 cycles of
latency, BIST done within 1,684 cycles as seen from the TAP. Coverage stays
at 100% of lines and branches at both levels (top 510 of 510 lines and
235 of 235 branches).

Tile
----

``signoff run signoff/efpga_tile.toml -j 6`` at commit 7e73d63, on the
tile's layout of 67942b1:

::

    PASS  mutants      2 of 2 items passed
          all: 100 % (at least 85), 30 of 30 caught
          control: 100 % (at least 70), 20 of 20 caught
    PASS  goals        2 of 2 items passed
    PASS  record       16 of 16 items passed
    figures: die_area_um2=9032.6 core_area_um2=8230.1 cell_area_um2=4329.7
             power_mw=4.9544 setup_slack_ns=0.031208 hold_slack_ns=0.003658
    SIGNOFF PASS efpga_tile: 28 passed; not applicable: frozen, macros,
          antenna, rebuilt, levels, faults

The worst setup path is a logic element to a logic element of another
cluster through two switch levels up and two down and the cluster input
mux and LUT4, in ``config`` at SS, the path that the plan names as the
tile's worst:

::

    Startpoint: cluster[1].u_cluster.element[4].u_element.element_q$_DFF_P_
    Endpoint: cluster[15].u_cluster.element[2].u_element.element_q$_DFF_P_
      0.2001 ^ ...element[4].u_element.element_q$_DFF_P_/CLK (SDFHx2_ASAP7_75t_L)
      0.7237 v rebuffer294/Y (BUFx6f_ASAP7_75t_R)     fanout 32
      1.2606 ^ ...element[2].u_element.element_q$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
      0.0312   slack (MET)

The worst hold path is the scan input port into the first flop of chain 6
in ``shift`` at FF. The port's minimum input delay of 0 counts from a
clock arrival of 104 ps at the launching side, and the flop's clock
arrives at 119 ps, so one hold buffer stands between them:

::

    Startpoint: scan_in[6] (input port clocked by cfg_clk_fabric)
    Endpoint: up_link_q[0]$_DFF_P_
      0.1071 v scan_in[6] (in)
      0.1364 v hold1918/Y (HB1xp67_ASAP7_75t_R)
      0.1186 ^ up_link_q[0]$_DFF_P_/CLK
      0.0080   clock uncertainty
      0.0037   slack (MET)

Top
---

``signoff run signoff/efpga_top.toml -j 6`` at commit 7e73d63, on the
top's layout after the BIST change and with the tile's run above:

::

    PASS  mutants      2 of 2 items passed
          all: 96.667 % (at least 85), 29 of 30 caught
          control: 95 % (at least 70), 19 of 20 caught
          note: survivor 0 (all): rtl/top/ring_controller.sv:173 ...
          note: survivor 102 (control): rtl/top/bist_sequencer.sv:192 ...
    PASS  ir           drop/VDD 1.1293 % (at most 2), 7.9 mV at
                       g_bram[7].u_bram.u_macro; drop/VSS 0.99371 %
    PASS  power        total 66.73 mW on the run test=workload, mode func,
                       corner TT
    PASS  faults       4 of 4 items passed
    PASS  rebuilt      7 of 7 items passed
    PASS  levels       efpga_tile: build/signoff/efpga_tile/report.json
                       says PASS
    PASS  goals        5 of 5 items passed
    PASS  record       19 of 19 items passed
    figures: synth_cells=14432 die_area_um2=1.1008e+05
             cell_area_um2=3855.6 wire_length_um=4.0622e+05 power_mw=66.729
             setup_slack_ns=0 hold_slack_ns=0.016667
    SIGNOFF PASS efpga_top: 32 passed; not applicable: frozen, antenna

The two surviving mutants are the two argued equivalent above; the
write-enable mutant is caught. Sign-off's own equivalence proof of the
survivors did not run (``yosys exited with -9``), so their equivalence
rests on the arguments and the bench runs on the mutated copies.

Setup reads 0 at the lockup latches that start each spine segment of a
chain, which borrow time from the falling edge of ``cfg_clk`` in
``shift``. The worst path between registers is a tile's up-link through
the spine's crossbar into a register file's read enable, in ``func`` at
SS, with the register file's typical view derated by 10%:

::

    Startpoint: g_tile[1].u_tile (fabric_clk)
    Endpoint: g_bram[0].u_bram.u_macro (fabric_clk)
      0.3968 ^ g_tile[1].u_tile/fabric_clk (efpga_tile)
      0.7844 v g_tile[1].u_tile/up_link[17] (efpga_tile)
      1.4925 v g_bram[0].u_bram.u_macro/ren_in (fakeregfile_128x64)
      0.1292   slack (MET)

The worst hold path is a shift from one spine flop to the next in its
chain, in ``shift`` at FF, both behind the root clock gate:

::

    Startpoint: u_spine.soc_in_q[34]$_DFF_P_ (cfg_clk)
    Endpoint: u_spine.soc_out_q[61]$_DFF_P_ (cfg_clk)
      0.2731 ^ u_spine.soc_in_q[34]$_DFF_P_/CLK
      0.3104 v u_spine.soc_out_q[61]$_DFF_P_/SI
      0.3203 ^ u_spine.soc_out_q[61]$_DFF_P_/CLK
      0.0080   clock uncertainty
      0.0167   slack (MET)

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-2 (67942b1)
     - signoff-4 (7e73d63)
   * - synthesized cells
     - 14,429
     - 14,432
   * - cell area
     - 3,717 um2
     - 3,856 um2
   * - wire
     - 408,287 um
     - 406,221 um
   * - hold at FF
     - +16.6 ps
     - +16.7 ps
   * - power at TT, IR drop
     - 67.1 mW, 1.123%
     - 66.7 mW, 1.129%
   * - BIST cycles, start to done, by ``make bist-replay`` on the
       final netlist
     - 1,425
     - 1,555

Pictures
--------

``efpga_top_routed.png`` is the top's final layout that signoff-4 signed
off (written by ``make final``, reduced to 1000 pixels).
``efpga_tile_routed.png`` is the tile's layout of 67942b1, the one that
signoff-4 signed off, unchanged since.

Own checks
----------

On the final netlists and parasitics of both levels at commit e26d92f
(whose design files equal 7e73d63's), by ``make own-checks`` with the two
whole runs' reports:

::

    flat_timing: 36 checks, 0 failed (parasitics build/efpga_top/final.spef,
                 parasitics build/efpga_tile/final.spef, propagated clocks)
    PASS hold capture fast: worst slack 0.009 ns
    PASS skew g_tile[2].u_tile slow: ... skew 73.7 ps, limit 75.0 ps
    scan_shift: 48 checks, 0 failed
    reset_x: 8 checks, 0 failed
    bist_netlist: 3 checks, 0 failed
    vt_share: 3 checks, 0 failed
    PASS tile and top: 0.061% + 1.129% = 1.190% at the peak workload
         (limit 2.4%, 3% at 1.25 times it)
    check_views: 146 checks, 0 failed
    bist_replay: 2 checks, 0 failed
    own-checks: all passed

``scripts/check_floorplan.py`` on the routed DEFs of both levels: 10 of 10
each (tile chains 376 to 377 flops, top 1,598 to 1,603, no chain ending on
a synchronizer's first stage). ``make bist-faults``: 96 of 96 cases.

The tile's test-mode pin skew at SS reads 73.7 ps at tile 2 against the
75 ps budget, 9 ps more than on the previous top layout; it passes, but
the margin is small, and a further top layout should be checked for it
first.

Not run or still open
---------------------

* The spine's stuck-at coverage is 68.6% (pending row ``scan-coverage``);
  the tile's is 97.7%. Of the spine's collapsed faults, 26.6% lie at the
  register files, which scan can neither load nor observe in one capture
  cycle. The production test document gives the classes.
* The equivalence of the two surviving top mutants rests on written
  arguments and bench runs on mutated copies, not on a proof.
  (Proven since, by ``make check-mutant-equivalence``: "Clean checkout:
  make signoff, and the last answers of closure".)
* A probe of the bench found one more weakness, not a sign-off mutant: a
  ring controller that releases the fabric after one quiet cycle instead
  of four is caught by no bench run.
  (Answered since by the ring controller's unit bench, ``make
  check-settle``: with a one-cycle count the fabric is still freed 4
  cycles after the last shift at the earliest, since the flush of command
  bytes sent before an answer keeps the rule alone, so that mutant is
  equivalent with respect to the rule.)
* The tile's pin skew margin of 1.3 ps at SS, above.
* ``make signoff`` from a clean checkout was not run whole. A fresh clone
  rebuilt both layouts with ``make final`` in 682 s, byte for byte equal
  but for the GDS date fields (release record). (Run whole since, as
  clean-1.)
