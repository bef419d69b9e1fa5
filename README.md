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

**Status.** Both levels are signed off on commit 964b554 (run signoff-5):
the tile's whole run and the top's whole run each end with SIGNOFF PASS,
and the project's own checks (flat timing of both levels with their
parasitics, scan shift, four-state reset, BIST on the netlist, SLVT share,
IR split, hand-off views, the BIST vectors and the top's scan tester file
replayed, the ring controller's settling rule, the mutant equivalence
proofs) pass on that commit's final netlists. That commit adds test points
at the eight block RAMs, which raised the spine's stuck-at coverage from
68.6% to 89.5%; it is still below the usual 95%, the one row in
`signoff/pending`. The top's run records its figures (`--record`), since
the test points move them past the record tolerance. Of its three surviving
mutants, two are proven equivalent (`make check-mutant-equivalence`) and
the third, new with the test points, shows only in a scan capture, which
the bench cannot run on the RTL (`runs/signoff_5.rst`). Before the test
points, `make signoff` from a clean checkout of commit 3bc0a79 (run
clean-1, 110 minutes) rebuilt both levels and signed both off with
`record` passing (`runs/clean_1.rst`).

**Release 1.0** is commit e26d92f, whose design files equal 7e73d63's:
`signoff run --release` gives SIGNOFF PASS on both levels there, with the
release-only memory fault planted at the top. The release record
(`runs/release_1_0.rst`) lists what is delivered and the misses of that
release. Release 1.0 has no block RAM test points; no release run was made
on 964b554.

**RTL freeze.** The RTL was frozen at commit 79189de. It changed twice
since, in the top alone: at 1927378 in the BIST sequencer, since the memory
fault runs showed that an ignored mask on an even byte and a read address
bit 0 stuck at either value escaped the test; and at 5904618 in the block
RAM wrapper, whose test points act only in test mode. The tile's RTL is
unchanged. The tile's outline is a 95.04 um square (90.72 um core) with
4,330 um2 of cells, 53.0% of the core, after routing.

## Targets

Figures from the whole runs name their run. signoff-5 is the whole
sign-off of both levels on commit 964b554, with the block RAM test points,
and the own checks on its final netlists (`runs/signoff_5.rst`). The
tile's layout and figures are those of signoff-4 and clean-1.

| target | limit | measured | from |
|---|---|---|---|
| element evaluations per cycle | 1,024 | 1,024 | signoff-5 (bench `workload`), commit 964b554 |
| element to element inside a tile | 1 cycle | 1 | signoff-5 (top bench `latency`), commit 964b554 |
| element to element across tiles | at most 5 cycles | 4 | signoff-5 (top bench `latency`), commit 964b554 |
| BIST, all 8 macros, both ports and masks | under 3,000 cycles | 1,555 from the start request to done on the final netlist (the bench's TAP polling sees done within 1,684) | signoff-5 (own check `bist-replay`; top bench `bist`), commit 964b554 |
| BIST fault detection | each planted fault fails its macro alone | 96 of 96 cases: 9 fault kinds on all 8 macros of the RTL and 2 of the netlist | `make bist-faults`, commit 964b554 |
| coverage of lines and branches | 90% | 100% and 100%, tile and top | signoff-5, commit 964b554 |
| mutants caught in the tile | 85% of 30, 70% of 20 in control | 100% (30 of 30), 100% (20 of 20) | signoff-5 (tile), commit 964b554 |
| mutants caught at the top | 85% of 30, 70% of 20 in control | 96.7% (29 of 30), 90% (18 of 20); two survivors proven equivalent by `make check-mutant-equivalence`, the third (the observation register's capture enable) seen only by a scan capture | signoff-5 (top), commit 964b554 |
| tile cells | planned 25,000 (the locked 50,000 is a ceiling at twice the estimate) | 24,815 synthesized at 8 elements per cluster (27,427 placed with scan, trees and repair) | signoff-5 (tile `size`, `placement`), commit 964b554 |
| spine cells | planned 17,000 (the locked 34,000 is a ceiling at twice the estimate) | 15,785 synthesized, with the block RAM test points (32,055 placed with scan, trees and repair) | signoff-5 (top `size`), own check `check-vt-share`, commit 964b554 |
| tile outline | 9,000 to 9,100 um2 | 9,032.6 um2 (95.04 um square) | signoff-5 (tile `goals`), commit 964b554 |
| top outline | at most 110,100 um2 | 110,084.8 um2 (421.2 x 261.36 um) | signoff-5 (top `goals`), commit 964b554 |
| tile setup at SS, 1.176 ns, every mode | >= 0 | +31.2 ps | signoff-5 (tile), commit 964b554 |
| tile hold at FF, every mode | >= 0 | +3.7 ps, beyond a 75 ps test-mode pin-skew budget between its trees | signoff-5 (tile), commit 964b554 |
| tile utilization | 52% routed | 53.0% (4,330 of 8,230 um2) | signoff-5 (tile), commit 964b554 |
| tile static IR drop | 0.4% per rail | 0.061% | signoff-5 (tile), commit 964b554 |
| tile power, bench workload at TT | - | 4.95 mW | signoff-5 (tile), commit 964b554 |
| top setup and hold, every mode | >= 0 | met in all five modes at SS, TT and FF (setup 0 at the lockup latches, which borrow time; hold +5.4 ps) | signoff-5 (top), commit 964b554 |
| top static IR drop | 2.0% per rail | 1.13% (7.9 mV) on VDD, 0.99% on VSS, fed from the 50 um bump array | signoff-5 (top), commit 964b554 |
| top power, bench workload at TT | - | 66.9 mW, with each tile at its own 4.95 mW and each register file at an estimated 1.2 mW | signoff-5 (top), commit 964b554 |
| router DRC and sign-off DRC, both levels | 0 | 0 markers, 0 violations | signoff-5, commit 964b554 |
| total static IR drop at the peak workload | at most 2.4% (3% at 1.25 x peak) | 1.19% (tile 0.061% + top 1.130%) | signoff-5 (own check `check-ir-split` on its sign-off reports), commit 964b554 |
| flat timing across the hierarchy, 5 modes, SS and FF | >= 0 | setup met, hold +6 ps at FF and +17 ps at SS; tile pin skew at most 39.5 ps at FF and 59.3 ps at SS against 75 | signoff-5 (own check `check-flat-timing`), commit 964b554 |
| SLVT share | at most 35% | 0% (RVT and LVT only; LVT 7.7% of all cells) | signoff-5 (own check `check-vt-share`), commit 964b554 |
| scan chains | 16 per tile, 32 at the top within 2% | tile 376 to 377; top 1,600 to 1,605 (0.3%) | signoff-5 (own check `check-scan-shift`, `make scan-chains`), commit 964b554; chain lists in `handoff/scan` |
| scan shift through every chain | all chains | passes on the final tile and top netlists | signoff-5 (own check `check-scan-shift`), commit 964b554 |
| scan patterns on the final netlists | no mismatch | tile 2,306 patterns (14,083,971 bits; its netlist unchanged since clean-1), top 395 (20,300,952 bits), every scan-out bit compared, no mismatch | `make scan-replay`: tile in clean-1 (3bc0a79), top on 964b554 |
| stuck-at coverage | 95%, the usual hand-off aim | tile 97.70%; spine 89.45% (pending; 68.59% before the block RAM test points) | `make scan-coverage`, commit 964b554 |
| control outputs known after reset | all | passes on the RTL and the final netlists | signoff-5 (own check `check-reset-x`), commit 964b554 |
| BIST on the final netlist | passes | passes, all 8 macros | signoff-5 (own checks `check-bist-netlist` and `bist-replay`), commit 964b554 |
| hand-off timing views against the routed top | within 2 ps | 146 of 146 arcs | signoff-5 (own check `check-views`), commit 964b554 |

## Using the repository

The flow needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`),
OpenROAD, KLayout, Python 3 and the `signoff` command, which is the
project's sign-off. The tools that run synthesis, layout, simulation,
equivalence and the flat-timing check are named in `tools/README.rst`.

| command | what it does |
|---|---|
| `scripts/check.sh` | the test command that CI runs: the model's and scripts' own tests, the ring controller's settling rule, the mutant equivalence proofs, the bench, coverage and mutants, the tile through global placement with its equivalence and floorplan checks, and the early sign-off of both levels (31 minutes in a clean clone of db6e785 on this machine, where only the settle step failed, on its missing output folder, which 0a196c1 mends) |
| `make place` | both levels through detailed placement |
| `make final` | both levels routed, through the ECO stage, filled, with GDS |
| `make signoff` | both levels to GDS, the hand-off views, the whole sign-off of the tile and the top, then the project's own checks (`make own-checks`) |
| `make handoff` | writes the hand-off views of `efpga_top` from the final layouts into `build/handoff`: abstract, Liberty at SS, TT and FF for the functional and test modes, the SDC of each mode, both netlists, parasitics and the GDS; `make handoff-update` copies the abstract and Liberty into `handoff/` |
| `make check-views` | compares port arcs of every timing view with the routed top's own timing |
| `make check-mutant-equivalence` | proves the top's two surviving mutants equivalent at the ports that `tests/cases/mutant_equivalence/cases.toml` names, and two changed copies different |
| `make check-settle` | the ring controller's unit bench: from random command sequences, resets and acknowledge delays, the ring shifts only while the fabric is held or stopped, and the fabric is freed at least 4 `cfg_clk` cycles after the last shift; two broken copies of the controller must fail it |
| `make scan-patterns`, `make scan-replay` | writes the flush and capture patterns of both levels with their expected responses, the tester files, and replays them on the final netlists |
| `make scan-coverage` | stuck-at fault simulation of the tile and the spine with the capture patterns |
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
