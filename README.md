# Cesme-EFPGA

Cesme-EFPGA is an embedded FPGA macro in ASAP7 for 850 MHz at the slow corner
(SS, 0.63 V, 100 C). Eight hardened logic tiles of 128 LUT4 elements each
stand in two rows around a spine that holds the level-link crossbar, 128 SoC
inputs and outputs, eight 128 x 64 block RAMs, the configuration ring
controller, an IEEE 1149.1 TAP and the memory BIST. The tile (`efpga_tile`)
is hardened once and placed eight times in the top (`efpga_top`).

![The routed top level: eight tiles about the spine, with the register-file pairs in the spine and the pins on the west edge](runs/efpga_top_routed.png)

The specification is in `doc/plan.rst` (architecture, network wiring,
bitstream layout, clocking and floorplan) and `doc/interface.rst` (ports,
registers, commands and the outcome wherever requests meet). The design
review is `doc/design_review.rst`, the integration notes
`doc/integration.rst`, and the runs that decided something are in `runs/`.

**Status.** Main has moved past release 1.1. Five faults in the top's
control logic are mended at commit 1872a68 (design review rows S23 to S27):
the block RAM user enable now leaves a hold with `soc_out_advance`, a BIST
start takes effect at Update-DR with `tck` parked, `fabric_rst_n` no longer
lets a held start request start a second test, a refused start is never
captured with done at 0, and the reset synchronizers are plain two-flop
synchronizers, so every register takes a reset at one edge (checked on the
netlists by `make check-reset-reach`). The top was laid out again, and
sign-off now takes power and static IR drop over the workload's peak window
at both levels. The top's power grid was then mended for that peak
(commits 11a49a5 and 22a26be): four M6 pairs across the spine, rows that
end on a rail the M5 straps reach, the spine's M5 straps at a 2.7 um pitch
and three M6 pairs over each register file. Both levels are signed off:
run signoff-7 gives SIGNOFF PASS for the tile, and run signoff-9 on commit
3a0ab81 (the layout of 22a26be) gives SIGNOFF PASS for the top, 31 checks
passed. The top's static drop at the peak workload is 1.77% on VDD and
1.74% on VSS against 2.0% (3.42% and 3.40% before), and both levels
together 1.99% against 2.4%. The one row left in `signoff/pending` is the
spine's stuck-at coverage, 90.24% at 5b219f4 against the usual 95% aim
(not measured again on 22a26be). The layout's only ECO is the flow's
scripted stage (`flow/eco.tcl`), which runs in every build; there is no ECO
or metal-change patch. The scan chains of the new layout differ from
release 1.1's while IDCODE still reads `0x2CE51001`, so release 1.1's
tester files do not fit this layout, and a release from main needs a new
IDCODE version. The run records are `runs/top_repair_1.rst` and
`runs/top_grid_1.rst`.

**Release 1.1** is commit 9013882. It adds test points at the eight
block RAMs (an observation register and a control register in each
wrapper, active only in test mode) and its own IDCODE, `0x2CE51001`, on the
RTL of 9bbae4f. On that commit `signoff run --release` gives SIGNOFF PASS
on both levels (run release-1.1): the tile with 28 checks passed and
`record` 16 of 16, the top with 32 checks passed, `record` 19 of 19 and
the release-only memory faults planted and caught (5 of 5), in 89 minutes
at `-j 6`. The project's own checks pass on that commit's final
files: flat timing of both levels with their parasitics, scan shift,
four-state reset, BIST on the netlist, SLVT share, the IR split of the two
release runs, hand-off views, the ring controller's settling rule, the
mutant equivalence proofs, the scan tester files and BIST vectors
replayed, and the IDCODE and observation-hold cases.
`make THREADS=8 SIGNOFF_JOBS=6 signoff` from a clean checkout of 9013882
with an empty `HOME` (run clean-3) reproduces all of this: both levels
rebuilt byte for byte, SIGNOFF PASS on both with the same figures and
`record` passing (the tile 16 of 16, the top 19 of 19), and every own
check passing, including the scan and BIST replays. Its sign-off and own
checks took 191 minutes after a `make final` of about 25 minutes, against
110 minutes for the whole of clean-1 on release 1.0's design files. The spine's
stuck-at coverage is 89.99% after three
attempts, below the usual 95%, then the one row in `signoff/pending`; the tile's
is 97.70% and the macro's 97.04%. That aim is a hand-off's, not one of the
specification's limits, and `make scan-coverage` fails on it until it is
met. The release record is `runs/release_1_1.rst`.

**Release 1.0** is commit e26d92f, whose design files equal 7e73d63's:
`signoff run --release` gives SIGNOFF PASS on both levels there, with the
release-only memory fault planted at the top. Its record
(`runs/release_1_0.rst`) lists what is delivered and its misses. Release
1.0 has no block RAM test points, answers IDCODE `0x1CE51001`, and stays
buildable from its own commit; its tester file and BIST vectors fail at
the IDCODE read on a part of release 1.1, and the reverse.

**RTL freeze.** The RTL was frozen at commit 79189de. It changed since in
the top alone: at 1927378 in the BIST sequencer, since the memory fault
runs showed that an ignored mask on an even byte and a read address bit 0
stuck at either value escaped the test; at 5904618 in the block RAM
wrapper, whose observation register acts only in test mode; at 4263c03
with the control registers and IDCODE version 2; at 9bbae4f, where the
control register takes the write data at every edge; and at 1872a68 in the
fabric control, the TAP, the BIST sequencer and the reset synchronizer. The tile's RTL is
unchanged, and its layout comes out of `make final` as in release 1.0
(`runs/release_1_1.rst`). The tile's outline is a 95.04 um square (90.72
um core) with 4,330 um2 of cells, 53.0% of the core, after routing.

## Targets

Figures from whole runs name their run. signoff-7 is the tile's whole
sign-off run on the files of commit 2076be7 (SIGNOFF PASS); the tile's
layout comes from the design files of 5b219f4 and is unchanged since.
signoff-9 is the top's whole sign-off run on commit 3a0ab81 (SIGNOFF PASS),
whose layout is that of 22a26be; the own checks and the scan and BIST runs
ran on the final files of 22a26be (`runs/top_grid_1.rst`). Power and IR
are taken over the workload's peak window.

| target | limit | measured | from |
|---|---|---|---|
| element evaluations per cycle | 1,024 | 1,024 | signoff-9 (bench `workload`), commit 3a0ab81 |
| element to element inside a tile | 1 cycle | 1 | signoff-9 (top bench `latency`), commit 3a0ab81 |
| element to element across tiles | at most 5 cycles | 4 | signoff-9 (top bench `latency`), commit 3a0ab81 |
| BIST, all 8 macros, both ports and masks | under 3,000 cycles | 1,557 from the start request to done on the final netlist (the bench's TAP polling sees done within 1,633) | own check `bist-replay` on the final files of 22a26be, and signoff-9 (top bench `bist`) |
| BIST fault detection | each planted fault fails its macro alone | 96 of 96 cases: 9 fault kinds on all 8 macros of the RTL and 2 of the netlist; the release-only faults planted by sign-off are caught (4 of 4) | `make bist-faults` on the netlists of 9bbae4f (not run again); signoff-9 (top `faults`) |
| coverage of lines and branches | 90% | 100% and 100% in the tile; 100% (514 of 514 lines) and 100% (239 of 239 branches) at the top | tile: signoff-7 and a bench-only run on 9e901b9; top: signoff-9, commit 3a0ab81 |
| mutants caught in the tile | 85% of 30, 70% of 20 in control | 100% (30 of 30), 100% (20 of 20) | signoff-7 (tile), files of 2076be7 |
| mutants caught at the top | 85% of 30, 70% of 20 in control | 96.7% (29 of 30), 95% (19 of 20); the two survivors (the LOAD code's bit 0 in the ring controller's refusal, and the BIST warm-up condition in the logic of `element` alone) are proven equivalent at the ports by `make check-mutant-equivalence` (4 of 4 cases), since sign-off's own proof was killed for memory | signoff-9 (top `mutants`), commit 3a0ab81 |
| tile cells | planned 25,000 (the locked 50,000 is a ceiling at twice the estimate) | 24,815 synthesized at 8 elements per cluster (27,427 placed with scan, trees and repair) | signoff-7 (tile `size`, `placement`), files of 2076be7 |
| spine cells | planned 17,000 (the locked 34,000 is a ceiling at twice the estimate) | 16,680 synthesized (36,895 placed with scan, trees and repair) | signoff-9 (top `size`), commit 3a0ab81; own check `check-vt-share` on the final files of 22a26be |
| tile outline | 9,000 to 9,100 um2 | 9,032.6 um2 (95.04 um square) | signoff-7 (tile `goals`), files of 2076be7 |
| top outline | at most 110,100 um2 | 110,084.8 um2 (421.2 x 261.36 um) | signoff-9 (top `goals`, 5 of 5), commit 3a0ab81 |
| tile setup at SS, 1.176 ns, every mode | >= 0 | +31.2 ps | signoff-7 (tile), files of 2076be7 |
| tile hold at FF, every mode | >= 0 | +3.7 ps, beyond a 75 ps test-mode pin-skew budget between its trees | signoff-7 (tile), files of 2076be7 |
| tile utilization | 52% routed | 53.0% (4,330 of 8,230 um2) | signoff-7 (tile), files of 2076be7 |
| tile static IR drop at the peak workload | 0.4% per rail | 0.23% (1.59 mV) on VDD, 0.21% on VSS | signoff-7 (tile `ir`), files of 2076be7 |
| tile power at the peak workload, TT | - | 8.99 mW | signoff-7 (tile `power`), files of 2076be7 |
| top setup and hold, every mode | >= 0 | met in all five modes at SS, TT and FF (setup 0 at the lockup latches, which borrow time; hold +22.8 ps) | signoff-9 (top `slack`, 105 of 105), commit 3a0ab81 |
| top clock slew at TT | 60 ps | 33.6 ps (`clocks` 49 of 49) | signoff-9 (top), commit 3a0ab81 |
| top static IR drop at the peak workload | 2.0% per rail | 1.77% (12.4 mV) on VDD, 1.74% (12.2 mV) on VSS, both at a register file's own supply node, fed from the 50 um bump array | signoff-9 (top `ir`), commit 3a0ab81 |
| top power at the peak workload, TT | - | 148.1 mW: eight tiles at 8.99 mW, the spine's cells 28.8 mW, the register files 47.4 mW (their Liberty's 37.8 mW and 1.2 mW each) | signoff-9 (top `power`, 5 of 5), commit 3a0ab81 |
| router DRC and sign-off DRC, both levels | 0 | 0 router markers at both levels; sign-off `drc` passes at both levels | router: `make final` of 22a26be; sign-off: signoff-7 (tile), signoff-9 (top) |
| total static IR drop at the peak workload | at most 2.4% (3% at 1.25 x peak) | 1.99% (tile 0.23% + top 1.77%) | own check `check-ir-split` on the reports of signoff-7 (files of 2076be7) and signoff-9 (commit 3a0ab81) |
| flat timing across the hierarchy, 5 modes, SS and FF | >= 0 | setup met, hold +9 ps at FF and +34 ps at SS; tile pin skew at most 39.9 ps at FF and 65.9 ps at SS against 75 | own check `check-flat-timing` on the final netlists of 22a26be |
| SLVT share | at most 35% | 0% (RVT and LVT only; LVT 7.6% of all cells) | own check `check-vt-share`, 22a26be |
| scan chains | 16 per tile, 32 at the top within 2% | tile 376 to 377; top 1,614 to 1,621 (0.4%) | `make scan-chains`, 22a26be; chain lists in `handoff/scan` |
| scan shift through every chain | all chains | passes on the final tile and top netlists (48 chains) | own check `check-scan-shift`, 22a26be |
| scan patterns on the final netlists | no mismatch | tile 2,306 patterns (14,083,971 bits), top 770 (40,023,721 bits), every scan-out bit compared, no mismatch | `make scan-replay`, 22a26be |
| IDCODE read first | a part of another release fails at the IDCODE read | the top's tester file and the BIST vectors each stop at the IDCODE read on a netlist copy that answers `0x1CE51001` | `make scan-replay-idcode`, `make bist-replay-idcode`, 22a26be |
| stuck-at coverage | 95%, the usual hand-off aim | tile 97.70%; spine 90.24% of 148,045 collapsed faults (pending); macro 97.06% | `make scan-coverage` on the netlists of 5b219f4, not run again on 22a26be |
| control outputs known after reset | all | passes on the RTL and the final netlists | own check `check-reset-x`, 22a26be |
| reset pins reach only their synchronizers | each reset | passes on the synthesized and final top netlists (fails on the previous RTL's) | own check `check-reset-reach`, 22a26be |
| BIST on the final netlist | passes | passes, all 8 macros | own checks `check-bist-netlist` and `bist-replay`, 22a26be |
| hand-off timing views against the routed top | within 2 ps | 146 of 146 arcs | own check `check-views`, 22a26be |

## Using the repository

The flow needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`),
OpenROAD, KLayout, Python 3 and the `signoff` command, which is the
project's sign-off. The tools that run synthesis, layout, simulation,
equivalence and the flat-timing check are named in `tools/README.rst`.

| command | what it does |
|---|---|
| `scripts/check.sh` | the test command that CI runs: the model's and scripts' own tests, the ring controller's settling rule, the mutant equivalence proofs, the bench, coverage and mutants, the tile through global placement with its equivalence and floorplan checks, the reset reach of the synthesized top, and the early sign-off of both levels. The steps run side by side beside the longest, sign-off's function checks, and the top's synthesis and early sign-off wait for memory. A clean run took 31 minutes at db6e785, when the steps ran one after another, and 2,324 s (38.7 minutes) on the CI machine at e44c31a, whose scripts, bench and design files equal release 1.1's. A clean run of bae3fb0 on the 15-core build machine took 1,823 s, all 25 steps passing: sign-off's function step 1,470 s (bench 245 s, coverage 300 s, mutants ending at 1,465 s), the smaller steps beside it 940 s in all, then the top's synthesis (395 s) and early sign-off (113 s), which wait until the mutants' proof has freed its memory at 1,315 s. With the release 1.1 bench, sign-off's mutants check alone took 1,656 s at `-j 8` (run beside other jobs), 1,372 s of it in one synthesis process of 35.4 GB at its peak that prepares sign-off's equivalence proof of the two survivors, so CI cannot reach the 20-minute aim without dropping that check. On b611a94, with the layouts already built, its 27 steps passed in 1,241 s, and on f305c90 in 1,492 s |
| `make place` | both levels through detailed placement |
| `make final` | both levels routed, through the ECO stage, filled, with GDS |
| `make signoff` | both levels to GDS, the hand-off views, the whole sign-off of the tile and the top, then the project's own checks (`make own-checks`) |
| `make handoff` | writes the hand-off views of `efpga_top` from the final layouts into `build/handoff`: abstract, Liberty at SS, TT and FF for the functional and test modes, the SDC of each mode, both netlists, parasitics and the GDS; `make handoff-update` copies the abstract and Liberty into `handoff/` |
| `make check-views` | compares port arcs of every timing view with the routed top's own timing |
| `make check-reset-reach` | checks that `fabric_rst_n` and `cfg_rst_n` reach only their synchronizers' first stages, through buffers and inverters, in the final top netlist (`RESET_REACH_NETLIST=` names another) |
| `make check-mutant-equivalence` | proves the top's two surviving mutants equivalent at the ports that `tests/cases/mutant_equivalence/cases.toml` names, and two changed copies different |
| `make check-settle` | the ring controller's unit bench: from random command sequences, resets and acknowledge delays, the ring shifts only while the fabric is held or stopped, and the fabric is freed at least 4 `cfg_clk` cycles after the last shift; two broken copies of the controller must fail it |
| `make scan-patterns`, `make scan-replay` | writes the flush and capture patterns of both levels with their expected responses, the tester files, and replays them on the final netlists |
| `make scan-coverage` | stuck-at fault simulation of the tile and the spine with the capture patterns |
| `make scan-replay-idcode`, `make bist-replay-idcode` | replay the top's tester file and the BIST vectors on a copy of the final netlist that answers release 1.0's IDCODE; each passes only if the replay fails at the IDCODE read |
| `make scan-replay-observe-hold` | replays the top's tester file on a copy whose block RAM 4 observation register holds in test mode; passes only if the replay reports mismatches |
| `make scan-fault-confirm` | replays samples of the pattern generator's fault list with each fault put in, and compares the first failing bit with the generator's |
| `make scan-chains` | writes the chain lists in `handoff/scan` from the final netlists |
| `make bist-vectors`, `make bist-replay`, `make bist-faults` | writes the BIST's TAP vectors, replays them on the final netlists, and plants each memory fault kind one macro at a time |
| `make bump-sources` | regenerates the top's bump feed points for sign-off's IR drop (`signoff/efpga_top.sources.toml`) |
| `python3 tests/gen_cases.py` | regenerates the bench's cases in `tests/cases/` from the reference model |

The hand-off is `handoff/` (the abstract, the timing views and the chain
lists, each written by its make target), the views that `make handoff`
builds, the production test in `doc/production_test.rst` with its pattern
and vector files from the make targets above, and the integration notes.

`build/` holds every result and is never committed. Each stage reruns when
the content of its inputs changes.
