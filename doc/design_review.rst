Design review
=============

The plan was read against the requirements before design work, with only
the requirements and the plan at hand. Concrete cases were worked through
it, and only faults that a case could show are listed. A second reading of
the plan against the requirements added cases S1 to S6, the memory fault
runs after layout added S7, the ring controller's unit bench S8, and the
scan fault simulation S9. The block RAM control registers and IDCODE
version 2 were read the same way against their first layout (commit
4263c03), which added S10 to S21. The control register was then moved onto
the write data (commit 9bbae4f), and the top's hold repair now keeps 22 ps
in hand (commit fc93d3f). S10 to S21 were worked again on that final
layout, which added S22. Five faults in the top's control logic, shown at
the ports or by the RTL's structure, added S23 to S27, and the top's new
layout and power at the peak workload added S28 to S30, and the top's
power grid at that peak S31 and S32. Each row gives the failing case, its severity,
the fix now in the plan or the reason for none, and the test or run that
covers it. Severity "none" marks a case that was worked and holds. Bench
runs are named by their ``+test`` argument. Path figures are worst slacks
at SS for setup and at FF for hold, from sign-off's timing and layout
groups on the final layout, or from a path query on its parasitics where
the path is not its register's worst. Figures of the first form are those
of the layout of commit 4263c03, and figures given as before are those of
the layout of run signoff-5.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - ``cfg_rst_n`` alone in mid-load drops the hold one cycle after a
       partial shift, so the fabric and the block RAM enables run on a
       half-shifted bitstream and overwrite user memory.
     - serious
     - ``cfg_rst_n`` puts the controller in "not loaded, held"; the fabric
       stays held until the next complete load.
     - bench ``cfg_reset`` (mid-traffic and mid-load, RAM contents after
       reload, first command after release)
   * - R2
     - Lockup latches only on fabric-to-ring tree changes: a
       placement-ordered chain crosses back many times without a latch and
       fails hold at FF in shift.
     - serious
     - Each chain runs once per tree, with a latch at the one change and at
       the chain's end.
     - chain check in ``scripts/check_floorplan.py``; shift-mode hold at FF
       in sign-off; scan shift simulation
   * - R3
     - The quasi-static hold cut on configuration-to-fabric paths is false
       in ``capture`` and ``shift``, where both trees run from
       ``cfg_clk``.
     - serious
     - The bound stands only in ``func``, ``config`` and ``bist``; the test
       modes time those paths as single-clock paths.
     - sign-off ``exceptions`` and ``slack`` in ``shift`` and ``capture`` at
       FF
   * - R4
     - Case analysis on ``cfg_shift`` unclocks the configuration flops in
       ``func`` and leaves the ring untimed in ``config``.
     - serious
     - ``cfg_shift`` is a register output and is never held; ``config``
       differs from ``func`` by the asserted hold.
     - sign-off ``constrained`` and ``slack`` in ``func`` and ``config``
       (``signoff run --early`` in CI)
   * - R5
     - A JTAG host starts BIST while the fabric runs, or a TAP reset aborts
       a running test.
     - serious
     - Start accepted only with the hold in force and no test running, else
       refused; results live in the ``fabric_clk`` domain.
     - bench ``bist`` (refused while running, refused without hold, TAP
       reset mid-test, second start)
   * - R6
     - Readback rotates the ring under a running fabric, so user state
       cannot be resumed.
     - serious
     - Shifting only with the fabric held or its root clock gated; the
       fabric freed 4 ``cfg_clk`` cycles after the last shift at the
       earliest; a load waits for the hold acknowledge.
     - bench ``readback`` (stop, capture, readback twice, resume against
       the model); ``make check-settle`` (the controller's unit bench)
   * - R7
     - ``tdo`` launched on the falling edge leaves no time inside the
       macro against the 10 ns budget.
     - serious
     - ``tdo`` launches on the rising edge; the integration notes state the
       pin-level retiming.
     - sign-off port budget on ``tdo``; bench ``tap``
   * - R8
     - Tile sized from the synthesized area gives 62 to 71% utilization
       after scan, trees and hold repair.
     - serious
     - Side from 1.18 times the synthesized area over 0.52; 52% measured on
       the routed tile.
     - utilization in ``scripts/check_floorplan.py`` on the placed and
       routed tile
   * - R9
     - A 45 um spine cannot carry the horizontal nets at an SRAM pair.
     - serious
     - Local candidate lists with a cut table; spine height from a track
       budget at 70% of the worst cut.
     - top global-route overflow and congestion map; cut table in the plan
   * - R10
     - IR split of 1.0% tile and 1.4% top does not fit the top's current
       density.
     - serious
     - 0.4% tile, 2.0% top; dense M8 and M9 straps; bump pads as sources.
     - sign-off ``ir`` at both levels with bump sources
   * - R11
     - Per-bit 8:1 muxes on all 704 block RAM inputs exceed the spine's
       planned size.
     - minor
     - One 3-bit select per field per macro.
     - first synthesis cell count of the top
   * - R12
     - The peak workload cannot hold a block RAM enable at 1 while every
       up-link toggles.
     - minor
     - Enable and mask fields have an all-ones candidate.
     - bench ``workload`` (every RAM reads and writes every cycle)
   * - R13
     - "Five cycles through a block RAM" holds only for the read address.
     - minor
     - Five cycles for the address and six for written data are both
       specified.
     - model self-tests; bench latency paths in ``workload``
   * - R14
     - A same-address read and write was taken as returning the old word,
       which the macro's views do not state.
     - minor
     - Superseded by S3.
     - bench ``collision``
   * - R15
     - A synchronizer on ``trst_n`` makes the TAP ignore TMS on the first
       edges after release.
     - minor
     - ``trst_n`` released directly, with ``tck`` idle at release.
     - bench ``tap`` (TMS acted on at the first edge)
   * - R16
     - Placement ordering can end a chain on a synchronizer's first stage.
     - minor
     - No chain ends on a synchronizer's first stage.
     - chain check script; sign-off ``crossings``
   * - S1
     - Stopping the fabric clock for readback at an edge that the SoC
       cannot predict repeats or loses words at the SoC ports.
     - serious
     - ``soc_out_advance``, registered on the ungated clock, tells the SoC
       one cycle ahead whether the ports transfer.
     - bench ``readback`` and ``soc`` (traffic through stop, hold and reset)
   * - S2
     - A load can overwrite block RAM data: the hold does not stop the
       SRAMs, and the enables come from configured muxes that pass through
       "constant 1" while shifting.
     - serious
     - A ``fabric_clk`` register forces the user enables low while the hold
       or reset is in force, and the hold acknowledge waits for it.
     - bench ``cfg_reset`` and ``workload`` (RAM contents across loads)
   * - S3
     - The old-word result of a same-address read and write existed only
       in the models.
     - serious
     - The wrapper forces the read data to zero after such an edge; the
       SRAM model returns a corrupt word there so that the forcing is
       tested.
     - bench ``collision``; model self-test
   * - S4
     - A BIST start is lost while the fabric clock is stopped after
       ``cfg_rst_n``, and the old pass is read as new.
     - serious
     - ``cfg_rst_n`` gives "held, clock running"; the start is a level
       request with an acknowledge; done reads 0 from Update-DR until the
       answer; the BIST runs on the ungated clock.
     - bench ``bist`` and ``cfg_reset``
   * - S5
     - In ``capture`` the tile's two clock pins come from different top
       trees, and their skew has no budget.
     - serious
     - A 75 ps test-mode skew budget between the pins, added to the tile's
       hold uncertainty in ``shift`` and ``capture`` on paths between its two
       trees, and held at the top as early-to-late skew.
     - tile sign-off hold in ``capture`` at FF; top pin-skew check in the
       flat timing script
   * - S6
     - The fabric can be released while BIST still owns the block RAMs.
     - serious
     - The fabric domain keeps the hold while BIST runs, and RUN answers
       only after both are released.
     - bench ``bist`` (RUN during a test)
   * - S7
     - An ignored mask on an even byte, and a read port whose address bit
       0 is stuck, pass the BIST: the mask pass wrote each even byte outside
       its mask with the value it held, and with solid data the
       neighbouring word holds the expected value. Found by the memory
       fault runs after layout.
     - serious
     - A mask element writes the even bytes against their mask while they
       hold ones, and March C- writes odd words inverted (interface, BIST
       data register).
     - ``make bist-faults`` (every fault kind fails its macro alone);
       sign-off's planted faults
   * - S8
     - The plan said that the clock restarts at least 4 ``cfg_clk`` cycles
       after the last shift. A readback under a hold and a stop restarts
       the clock as the readback begins, since the pending restart waits
       only for the hold acknowledge and the quiet count. Found by the
       controller's unit bench.
     - minor
     - None in the design: the fabric is held and acknowledged then, so
       its flops take their reset value. The plan and interface now state
       the rule as the design keeps it: the fabric is freed (clock running
       and hold released) at least 4 cycles after the last shift.
     - ``make check-settle`` (a shift only while held or stopped, and the
       fabric freed 4 cycles after the last shift at the earliest)
   * - S9
     - Scan reaches 68.6% of the spine's stuck-at faults: 26.6% lie in
       front of the register files, which scan does not observe, or behind
       their read data, which scan does not set. Found by the fault
       simulation of the final netlist.
     - serious
     - Two test points in each block RAM wrapper, active only in test
       mode: an observation register that takes the XOR fold of the
       memory's input pins, and a multiplexer that replaces the read data
       with that register (plan, Test; interface, Block RAM).
     - ``make scan-coverage``; ``make scan-replay`` on the final netlists
   * - S10
     - Cells and area of the control registers. Synthesis of the top gives
       16,664 cells, 3,705 registers and 39,259.2 um2, against 15,801,
       3,193 and 39,067.2 um2 with the observation registers alone, so 863
       cells, 512 registers and 192.0 um2 more, 149.3 um2 of it in flops.
       The first form gave 16,378 cells and 39,228.7 um2 with the same
       registers. The 286 cells between the two forms come from a different
       mapping of the AND-OR logic (523 more AO32, AO221 and OA21 cells, 268
       fewer AO332). After detailed placement the top's own cells take
       3,190.5 um2 at 74.8% core utilization, against 2,961.2 um2 and 74.6%
       before and 3,161.9 um2 and 74.8% on the first form. On the final
       layout sign-off counts 36,586 placed cells of 4,443.0 um2 at 75.9%,
       against 32,055 cells of 4,023.4 um2 at 75.5% in signoff-5. Most of
       the growth is hold cells, 8,648 against 4,645 (5,825 on the first
       form), with the hold repair now keeping 22 ps. 3,456 of them feed
       scan inputs only, against 1,021. The top's own 16,648 cells stay
       under the spine's planned 17,000.
     - none
     - None needed.
     - first synthesis and detailed placement of the top; sign-off
       ``size`` and ``placement`` (both pass on the final layout)
   * - S11
     - IDCODE version 2 (``0x2CE51001``) is in the TAP's RTL, the
       interface and the integration notes, but the bench still expects
       ``0x1CE51001``, since no commit after 4263c03 changes its expected
       value. On 4263c03 bench ``tap`` failed with 8 errors and ``bist``
       with 1, each "IDCODE read 2ce51001", so the bench check of CI fails,
       and neither the bench nor the TAP's RTL has changed since. The BIST
       vectors now take the IDCODE from the TAP's RTL and replay on the RTL
       and on the final netlist of 9bbae4f with all 111 ``tdo`` bits as
       expected, and production test reads ``0x2CE51001``. The fields hold:
       version 2 in bits 31 to 28, part number ``0xCE51``, manufacturer 0
       and bit 0 set.
     - serious
     - The BIST vectors and the top's tester file take the IDCODE from the
       TAP's RTL (ed54cec and b7d82fe), and production test's IDCODE rows
       follow version 2 (bd5d111). The bench expects version 2 from
       2cc81b8, where ``tap`` and ``bist`` pass.
     - bench ``tap`` and ``bist``; ``make bist-replay`` and ``make
       bist-replay-idcode``
   * - S12
     - Functional read path. On the first form synthesis built the low
       read-data byte as an AND2 and an AO331 ahead of the spine's select,
       where bits 8 to 63 had one AO32, and the worst read path, bit 2 of
       block RAM 3, kept 167.2 ps of setup at SS against 249.2 ps before.
       Now each low-byte read pin drives one AO32, with the XOR ahead of it
       on the test leg, and on 62 of the 64 bits an AND2 for the collision
       zeros follows, the two cells that the plan names. The worst read
       path to a spine register keeps 206.0 ps at SS (bit 50 of block RAM 0
       to ``u_spine.soc_out_q[114]``), the low byte's worst 226.6 ps (bit 6
       of block RAM 3), and 565.9 ps at FF. The read data to the BIST
       compare keeps 275.0 ps (251.9 ps on the first form, 259.3 ps
       before).
     - minor
     - The plan (Test) states the low byte's two cells (f2381b2). With the
       form of 9bbae4f the low byte is no longer the worst read path, so
       its cost needs no figure.
     - sign-off ``slack`` in ``func``, ``config`` and ``bist`` (105 of 105
       items on the final layout)
   * - S13
     - Functional paths at the wrappers, with the new load of the write
       data into the control register. Write data to the control
       register's D: 163.3 ps of setup at SS and 78.8 ps of hold at FF in
       ``func`` and ``config``, and 193.3 and 99.1 ps from the BIST's write
       value in ``bist``. At the memory's pins the write data keeps 160.9 ps
       of setup and 56.4 ps of hold (180.2 and 37.6 ps on the first form,
       193.8 and 30.8 ps before), the write enables 65.7 ps of setup (132.2
       and 122.0 ps), the masks 118.6 ps (148.9 and 192.3 ps), and the
       BIST's ports 124.7 ps of setup and 54.4 ps of hold. The flop never
       sets the write data's hold. Its hold time is 0.7 ps against the
       memory pin's 50 ps, and at FF its clock arrives at most 4.6 ps after
       the memory's. Hold cells sit between the write-data select and the
       memory pin on 194 of the 512 write-data nets (273 cells, against 74
       nets and 85 cells on the first form and 20 before), ahead of the
       flop's branch on 63 of them and on the flop's own branch on 3. The
       worst write-enable path, to block RAM 6, passes seven hold cells
       (279 ps at SS) where the first form had four.
     - none
     - None needed. The write enables are now the memory's worst setup
       pins.
     - sign-off ``slack`` in ``func``, ``config`` and ``bist``
   * - S14
     - Test-mode paths (``shift`` and ``capture``, 5.0 ns). Control
       register to the down-link and ``soc_out`` registers: 4,129.0 ps of
       setup and 124.3 ps of hold (4,156.7 and 119.9 ps on the first form).
       Control register to the BIST compare: 4,252.5 and 101.6 ps (4,209.5
       and 93.8 ps). Observation register, hold: 148.7 ps to the spine
       registers and 108.8 ps to the compare (121.6 and 97.0 ps on the first
       form, 140.8 and 115.4 ps before). The capture into the control
       register, which observes the write-data pins, holds by 78.8 ps at FF
       from the spine's registers and by 118.2 ps from the configuration
       flops. The chain links into the control flops hold by 23.8 ps at FF
       (block RAM 2, control bit 43 to bit 37), next to the layout's worst
       hold of 22.0 ps (13.8 ps on the first form, 5.4 ps in signoff-5).
       Flat timing of both final netlists passes 36 of 36, with its worst
       hold of 9 ps at FF inside tile 0.
     - none
     - None needed.
     - sign-off ``slack`` in ``shift`` and ``capture`` at FF; ``make
       check-scan-shift`` (48 of 48 on the final netlists); ``make
       check-flat-timing``
   * - S15
     - Values in each mode, worked on the wrapper's RTL in simulation with
       the register file's model. In ``func`` and ``bist`` the read data and
       the BIST compare see the memory's word, and the control register
       takes the write data at the memory's pins at every edge, whether or
       not the edge writes. A read of word A at an edge whose write data is
       W, with the write enable low, leaves A on the read data and W in the
       control register. When ``test_mode`` rises with ``fabric_clk`` low,
       the read data becomes the last functional edge's write data, its low
       byte XOR the observation register, which keeps its last test-mode
       value and is unknown from power-up. No flop takes that word, since
       in every tester file the first edge after entry shifts. After each
       test-mode edge the read data and the compare show that edge's write
       data, its low byte XOR that edge's fold, so a capture observes every
       write-data pin in a flop of its own and the chains still set every
       read-data bit. The first form held in test mode and followed the read
       data one edge behind, which the interface first gave one read late.
     - minor
     - The interface (Block RAM) was corrected for the first form at
       f2381b2 and rewritten for this form at 9bbae4f. It matches the
       simulation.
     - ``make scan-replay`` on the final netlists of 9bbae4f; bench ``tap``
       (from 2cc81b8), which sets ``test_mode`` through SCAN_SEL, clocks two
       captures in the RTL and compares ``soc_out`` with the rule of the
       interface, for every read-data bit of the eight block RAMs
   * - S16
     - Collision in test mode, in the same simulation. A user read and
       write of one address at a test-mode edge with write data W give zero
       read data, and an edge without a user read keeps the zeros. The next
       user read ends them with that edge's write data and fold. The BIST
       compare takes the word ahead of the zeros, W with its low byte XOR
       the fold, as the interface says.
     - none
     - None needed.
     - bench ``collision`` in functional mode; ``make scan-replay`` in test
       mode
   * - S17
     - BIST. With ``test_mode`` at 0 the compare takes the memory's word,
       and the control register takes the broadcast write value in all 64
       bits at every edge, whether or not the BIST writes. A capture with
       the BIST's value on the write data now observes each of the 64 pins
       in a flop of its own. The fold gives each of its bits eight of these
       pins, so a fault on the broadcast value cancels there. The BIST
       vectors replay on the RTL at 934605e and on the final netlists of
       22a26be in 1,557 ``fabric_clk`` cycles with every result bit as
       expected. A BIST
       run with ``test_mode`` at 1 would compare the previous edge's write
       value instead of the memory and fail a good macro (compare word
       ``0x3A`` against a stored word of ones in the simulation). The
       interface keeps test mode to scan, and the BIST vectors assert
       ``trst_n``, which clears ``test_mode``, first.
     - none
     - None needed.
     - ``make bist-replay``; bench ``bist`` and ``fault``; ``make
       bist-faults``. No bench case checks the control register's BIST
       value edge by edge, since ``soc_out`` and the down-links are held in
       reset while the BIST runs.
   * - S18
     - Scan chain lengths. The top's chain list of a5bebe2 matches the
       final netlist, which holds 3,603 spine scan flops in spine segments
       of 112 to 113 flops (96 to 97 before). With tile chains of 376 flops
       (377 on chain 15), the top's chains hold 1,616 to 1,621 flops, the
       longest being chains 15 and 31. The spread is 5 flops, 0.31% of the
       longest, against the specification's 2%, as on the first form, which
       added the same 512 flops.
     - none
     - None needed.
     - chain check in ``scripts/check_floorplan.py``; ``make
       scan-chains``; ``make check-scan-shift``
   * - S19
     - Reset. The control register has no reset, like the observation
       register and the collision flag. It is unknown after power-up and
       takes the write data from the first ``fabric_clk`` edge on, which is
       itself unknown until the configuration that selects it is loaded or
       the BIST drives it. ``trst_n`` clears ``test_mode``, so the
       multiplexer passes the memory's read data and no other logic reads
       the register. The four-state reset check passes 8 of 8 on the RTL
       and on the final netlist of 9bbae4f.
     - none
     - None needed.
     - ``make check-reset-x``
   * - S20
     - Power in functional mode. The 512 control flops now load the write
       data at every 850 MHz edge. Sign-off's power check on the final
       layout gives 67.305 mW for the top, against 66.924 mW in signoff-5,
       so 0.381 mW more. The control flops take 0.199 mW, 0.389 uW each
       against 0.381 uW for an observation flop, which holds, so the clock
       pin dominates and the changing data adds about 2%. The rest is clock
       cells, 0.099 mW more with 212 buffers on the gated fabric tree for
       1,392 sinks (185 for 882 before), and hold cells, 0.065 mW more. The
       first form's estimate of 0.2 mW plus the tree holds. The IR drop is
       1.132% (1.130% before) against the top's 2.0% share.
     - none
     - None needed. A clock gate that stops the control flops in
       functional mode would save about 0.2 mW, 0.3% of the top, with an
       enable that scan cannot toggle.
     - sign-off ``power`` and ``ir``
   * - S21
     - Documents. The plan (Test) put the first version's 48 ps miss on the
       write-data path, where the run record of signoff-5 has it at the
       register files' write enables. Production test's chain table still
       gives 1,600 to 1,605 flops with 96 to 97 spine flops, where the list
       of a5bebe2 gives 1,616 to 1,621 and 112 to 113, and its shift steps
       already name 1,621. Its coverage section and the pending
       ``scan-coverage`` row give the first form's 88.76%, and the spine's
       coverage with the control register on the write data has not been
       measured.
     - minor
     - Plan: the write enables (f2381b2). Production test's coverage text
       and the pending row describe the control registers (e75fc15). The
       chain table and the coverage now follow ``make scan-chains`` and
       ``make scan-coverage`` on the final layout of 9bbae4f: chains of
       1,616 to 1,621 flops with 112 to 113 spine flops, and the spine's
       coverage 89.99% of 147,819 collapsed faults (macro 97.04%), still
       under the usual 95% and listed as the third attempt.
     - ``make scan-chains`` and ``make scan-coverage`` on the final layout
       of 9bbae4f
   * - S22
     - Timing exceptions in ``bist``. Sign-off's ``exceptions`` check fails
       on the final layout. The quasi-static bound from the configuration
       flops to ``fabric_clk`` and its hold cut, the two lines of the
       ``bist`` constraints' configuration section, match no path in that
       mode. The mode holds the BIST's takeover, and in this netlist the
       takeover blocks every configured path into a ``fabric_clk``
       register or pin. In the netlists of the first form and of signoff-5
       the write-data select still let 128 and 64 of the memories'
       write-data pins be reached from configuration flops in ``bist``, so
       the same lines matched. Whether they match depends on how synthesis
       maps the select.
     - serious
     - The ``bist`` constraints drop the two lines, with the reason that
       the takeover blocks these paths (0e5bdab). A path that a later
       synthesis brings back is then held by the ``cfg_clk`` to
       ``fabric_clk`` crossing bound of one ``fabric_clk`` period, with hold
       cut.
     - sign-off ``exceptions``: 3 of 3 items pass with 94 exceptions on the
       final layout of 9bbae4f (2 of 96 matched no path before the fix)
   * - S23
     - Block RAM access at the release of a hold or ``fabric_rst_n``. The
       user enable left the hold with the spine's hold stage, one edge
       before the tiles' copy that ``soc_out_advance`` follows, so the
       block RAMs were read and written once with the spine's reset
       registers (address 0, zero data). The first transfer then showed
       word 0 in place of the held read data, and a hold that came back
       before any transfer left collision zeros and lost words.
     - serious
     - The enable rises with ``soc_out_advance`` and still falls a stage
       early.
     - bench ``bram_hold_release`` (after RUN, after ``fabric_rst_n`` and
       across a sweep of HOLD under ``fabric_rst_n``); it fails on the
       previous RTL
   * - S24
     - BIST start with ``tck`` parked. The edge that leaves Update-DR only
       marked the start pending, and the request rose at a later edge, so
       an SoC that parks ``tck`` after the start waited for ever.
     - serious
     - The request rises at the edge that leaves Update-DR.
     - bench ``bist_start_idle_tck``; it fails on the previous RTL
   * - S25
     - ``fabric_rst_n`` during or after a start. The reset cleared the
       fabric side of the start handshake while the TAP still held the
       request, so after the reset the request looked new and a whole test
       ran that nobody had asked for, rewriting every word.
     - serious
     - The fabric side of the handshake is not reset; a request that
       arrives during the reset waits for its end.
     - bench ``bist_reset_restart`` (``tck`` parked, ``tck`` running, a
       refused start before the reset); it fails on the previous RTL
   * - S26
     - A refused start captured one ``tck`` cycle early showed refused with
       done, pass and fail at 0.
     - minor
     - Refused is shown through its own ready register, with the results.
     - bench ``bist_refused_capture`` (captures 3 to 12 edges after
       Update-DR); it fails on the previous RTL
   * - S27
     - Reset assertion unordered. The reset synchronizers set their output
       straight from the pin, and the synchronous logic behind them saw the
       assertion through paths of different delay, so registers could take
       it one edge apart and the SoC could lose or repeat a word.
     - serious
     - Plain two-flop synchronizers in both directions; the latency is in
       "Cesme-EFPGA interface", section Resets, and the BIST warm-up is
       three cycles. No scan chain ends on their first stages.
     - ``make check-reset-reach`` (the CI step ``top-reset-reach`` on the
       synthesized top): it fails on the previous RTL's netlist and passes
       on the new synthesized and final netlists
   * - S28
     - The ``bist`` constraints of S22 relied on synthesis blocking every
       configured path. The new synthesis keeps a consensus term in the
       BIST's write-data multiplexer, so configuration flops reach the
       register files' write data, and the crossing bound of one
       ``fabric_clk`` period failed (-229 ps at SS, 95 endpoints).
     - serious
     - The ``bist`` constraints bound these paths as the functional mode
       does, with the reason that busy makes the output independent of
       them.
     - sign-off ``slack`` and ``exceptions`` on the new layout
   * - S29
     - Both clock pins of a register file hung on one clock leaf (25 fF
       each) gave that leaf's 14 flops 64.9 ps of clock slew at TT,
       against 60.
     - serious
     - The tree step hangs the two pins on two leaves.
     - sign-off ``clocks`` (49 of 49) on the new layout
   * - S30
     - Power and static IR drop were measured over the whole workload run,
       in which the fabric toggles for about 0.25% of the time.
     - serious
     - Sign-off takes power and IR over the peak window of the workload
       (its last uninterrupted stretch of the case, with every element
       toggling). The top then missed its IR limit (S31).
     - sign-off ``power`` and ``ir`` at both levels; ``make
       check-ir-split``
   * - S31
     - At the peak workload the top dropped 3.42% on VDD and 3.40% on VSS
       against 2.0%: the spine's cells hung on 0.12 um M5 straps between
       two M6 pairs 31 um apart, the row under each register file ended
       on a rail that no M5 strap met across the pair, and each register
       file fed its M5 straps through two M6 pairs.
     - serious
     - Four M6 pairs across the spine, its M5 straps at 2.7 um, rows
       1.35 um clear of a macro, three M6 pairs over each register file.
     - sign-off ``ir`` (1.77% and 1.74%, run signoff-9); ``make
       check-ir-split`` (1.99% against 2.4%)
   * - S32
     - The ECO's hold repair can stop with endpoints short of hold where
       it finds no room for its cells: 32 scan-in pins of the spine, up to
       4.1 ps short, in a trial layout of S31's grid.
     - minor
     - The ECO puts one hold cell ahead of each endpoint still under a
       quarter of its margin; a cell ahead of a register in a placement
       region joins the region.
     - the trial layout grid-2 (-4.1 ps to 0.0 ps with the first form of
       the step); the region case has not been run
