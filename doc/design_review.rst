Design review
=============

The plan was read against the requirements before design work, with only
the requirements and the plan at hand. Concrete cases were worked through
it, and only faults that a case could show are listed. A second reading of
the plan against the requirements added cases S1 to S6, the memory fault
runs after layout added S7, the ring controller's unit bench S8, and the
scan fault simulation S9. The block RAM control registers and IDCODE
version 2 were read the same way against their first layout, which added
S10 to S21. Each row gives the failing case, its severity, the fix now in
the plan or the reason for none, and the test or run that covers it.
Severity "none" marks a case that was worked and holds. Bench runs are
named by their ``+test`` argument. Path figures are worst slacks at SS for
setup and at FF for hold, from sign-off's timing of the layout, or from a
path query on its parasitics where the path is not its register's worst.
Figures given as before are those of the layout of run signoff-5.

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
     - Cells and area of the control registers. Synthesis of the top
       gives 16,378 cells, 3,705 registers and 39,228.7 um2, against
       15,801, 3,193 and 39,067.2 um2 with the observation registers
       alone, so 577 cells, 512 registers and 161.6 um2 more (149.3 um2 of
       it in flops). After detailed placement the top's own cells take
       3,161.9 um2 against 2,961.2 um2 (200.7 um2 or 6.8% more, scan flops
       included), and the core utilization goes from 74.6% to 74.8%. The
       spine stays under its planned 17,000 cells.
     - none
     - None needed.
     - first synthesis and detailed placement of the top; sign-off
       ``size`` and ``placement`` in the next whole top run
   * - S11
     - IDCODE version 2 (``0x2CE51001``) is in the TAP's RTL, the
       interface and the integration notes, but the bench of the same
       commit expects ``0x1CE51001``. Bench ``tap`` fails with 8 errors and
       ``bist`` with 1, each "IDCODE read 2ce51001", so the bench check of
       CI fails. The BIST vectors of that commit failed on the RTL at
       IDCODE bits 28 and 29, and production test's IDCODE scan row still
       reads ``0x1CE51001``. The fields themselves hold: version 2 in bits
       31 to 28, part number ``0xCE51``, manufacturer 0 and bit 0 set.
     - serious
     - The BIST vectors and the top's tester file take the IDCODE from
       the TAP's RTL. The bench's expected IDCODE and production test's
       IDCODE rows must follow version 2.
     - bench ``tap`` and ``bist``; ``make bist-replay`` and ``make
       bist-replay-idcode``
   * - S12
     - Functional read path. On bits 0 to 7 the test leg carries the XOR
       of the two registers, and synthesis builds the multiplexer with the
       collision zeros as an AND2 and an AO331, where bits 8 to 63 have one
       AO32. The worst read path in ``func``, register file to a spine
       register, falls from 249.2 ps (bit 26 of block RAM 3) to 167.2 ps
       (bit 2 of block RAM 3 to ``u_spine.soc_out_q[66]``), and from
       581.9 ps to 547.0 ps of setup at FF. It is met, but the plan counts
       one multiplexer, which holds for bits 8 to 63 only. The read data to
       the BIST compare keeps 251.9 ps (259.3 ps before).
     - minor
     - None in the design. The plan (Test) should state the low byte's
       second level and the 82 ps it costs at SS.
     - sign-off ``slack`` in ``func``, ``config`` and ``bist`` (105 of 105
       items on this layout)
   * - S13
     - Other functional paths at the wrappers. Fabric to the register
       files' input pins, where no cell was added: 132.2 ps of setup at a
       write enable and 37.6 ps of hold at write data (122.0 and 30.8 ps
       before). The BIST's ports: 178.7 ps and 59.8 ps (150.4 and 44.0 ps
       before). The new load, read data to the control register: 702.7 ps
       of setup, and 82.0 ps of hold at SS and 116.9 ps at FF.
     - none
     - None needed.
     - sign-off ``slack`` in ``func``, ``config`` and ``bist``
   * - S14
     - Test-mode paths (``shift`` and ``capture``, 5.0 ns). Control
       register to the down-link and ``soc_out`` registers: 4,156.7 ps of
       setup and 119.9 ps of hold. Control register to the BIST compare:
       4,209.5 ps and 93.8 ps. Observation register: hold of 121.6 ps to
       the spine registers and 97.0 ps to the compare (140.8 and 115.4 ps
       before). The new chain links hold by 14.9 ps at FF (block RAM 5,
       control bit 51 to bit 35), next to the layout's worst hold of
       13.8 ps (5.4 ps in signoff-5).
     - none
     - None needed.
     - sign-off ``slack`` in ``shift`` and ``capture`` at FF; ``make
       check-scan-shift``
   * - S15
     - Values in each mode, for a block RAM that returns word A at edge
       N-1 and word B at edge N. In ``func`` and ``bist`` the read data
       and the BIST compare see the memory's word, and the control
       register takes A at edge N while the memory shows B. With
       ``fabric_clk`` low, ``test_mode`` rises, and the read data steps
       back from B to A with its low byte XOR the observation register.
       The interface says that the register then holds "the memory's read
       data as of the last functional edge", which reads as B. In test mode
       the observation register takes the fold at every edge, the control
       register changes only by shifting, and a capture sees the control
       word (low byte XOR the observation register) on the read data and
       at the compare, so each read-data bit has a flop of its own.
     - minor
     - Interface (Block RAM): the control register holds the read data
       that the memory showed before the last functional edge, one read
       behind when that edge reads.
     - no bench run of this commit reads the read data in test mode (its
       one test-mode stretch holds the fabric), so a fault in the control
       register's enable or XOR shows only in ``make scan-replay`` on the
       final netlists
   * - S16
     - Collision in test mode. A user read and write of one address at
       one edge set the collision flag whatever ``test_mode`` is, so the
       read data is zero from the next edge until the next user read, as
       the interface says. The BIST compare takes the word ahead of the
       zeros and still sees the control word.
     - none
     - None needed.
     - bench ``collision`` in functional mode; ``make scan-replay`` in
       test mode
   * - S17
     - BIST in functional mode. With ``test_mode`` at 0 the compare takes
       the memory's word as before, and the control register only follows
       it. The BIST vectors ran on the RTL of this commit in 1,555
       ``fabric_clk`` cycles, with every result bit as expected (only the
       IDCODE failed, row S11), and bench ``fault`` passes with exactly
       block RAMs 2 and 5 failing. In test mode each of the 64 bit
       comparisons is set by its own control flop.
     - none
     - None needed.
     - bench ``bist`` and ``fault``; ``make bist-replay``; ``make
       bist-faults``
   * - S18
     - Scan chain lengths. The stitch report and the routed netlist both
       give 3,603 spine scan flops, in spine segments of 112 to 113 flops
       (96 to 97 before). With tile chains of 376 flops (377 on chain 15),
       the top's chains hold 1,616 to 1,621 flops, the longest being
       chains 15 and 31. The spread is 5 flops, 0.31% of the longest,
       against the specification's 2%.
     - none
     - None needed.
     - chain check in ``scripts/check_floorplan.py``; ``make
       scan-chains``; ``make check-scan-shift``
   * - S19
     - Reset. The control register has no reset, like the observation
       register and the collision flag, and is unknown after power-up
       until the memory's first read. ``trst_n`` clears ``test_mode``, so
       the multiplexer passes the memory's read data and no other logic
       reads the register. The four-state reset check passes 8 of 8 on the
       RTL and on this layout's final netlist.
     - none
     - None needed.
     - ``make check-reset-x``
   * - S20
     - Power in functional mode. The 512 control flops are clocked at
       850 MHz and load the read data at every edge, and the gated fabric
       tree grew from 185 to 234 buffers. On signoff-5's power workload a
       fabric-tree scan flop of the spine takes 0.36 to 0.38 uW, and an
       observation flop, which holds, 0.38 uW, so the clock pin dominates.
       That estimates about 0.2 mW more, plus the tree, against 66.9 mW
       for the top. The top's IR drop of 1.13% stays well inside its 2.0%
       share.
     - none
     - None needed. A clock gate on read cycles would save nothing at the
       peak workload, where every block RAM reads every cycle.
     - sign-off ``power`` and ``ir`` in the next whole top run (estimate
       until then)
   * - S21
     - The plan (Test) puts the first version's 48 ps miss on the
       write-data path, but the run record of signoff-5 has it at the
       register files' write enables (``wen_in``). Production test's
       coverage text and the pending ``scan-coverage`` row still describe
       one 8-bit register repeated over the read data, and its chain table
       gives 1,600 to 1,605 flops.
     - minor
     - Plan: the write enables. Production test and the pending row
       follow the next ``make scan-chains`` and ``make scan-coverage``.
     - none; documents only
