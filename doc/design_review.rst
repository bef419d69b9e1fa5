Design review
=============

The plan was read against the requirements before design work, with only
the requirements and the plan at hand. Concrete cases were worked through
it, and only faults that a case could show are listed. A second reading of
the plan against the requirements added cases S1 to S6, the memory fault
runs after layout added S7, the ring controller's unit bench S8, and the
scan fault simulation S9. Each row gives the failing case, its severity,
the fix now in the plan or the reason for none, and the test or run that
covers it. Bench runs are named by their ``+test`` argument.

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
