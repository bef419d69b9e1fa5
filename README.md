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

**Status.** Both levels are signed off. `make signoff` from a clean
checkout of commit 3bc0a79 (run clean-1, 110 minutes) rebuilt both levels
from synthesis to GDS, and the whole sign-off of the tile and then of the
top each ended with SIGNOFF PASS, with `record` passing against the
recorded figures; the project's own checks (flat timing of both levels with
their parasitics, scan shift, four-state reset, BIST on the netlist, SLVT
share, IR split, hand-off views, the BIST vectors and the scan tester files
replayed) then passed on the rebuilt netlists. The layouts are byte for
byte those of signoff-4 (commit 7e73d63), the first whole pass of both
levels on one commit. The top's two surviving mutants are proven
equivalent (`make check-mutant-equivalence`), and the ring controller's
settling rule has a unit bench (`make check-settle`). `signoff/pending`
lists the one miss, the spine's stuck-at coverage (68.6% against the usual
95%), which the register files limit. Run records are in
`runs/clean_1.rst` and `runs/signoff_4.rst`.

**Release 1.0** is commit e26d92f, whose design files equal 7e73d63's:
`signoff run --release` gives SIGNOFF PASS on both levels there, with the
release-only memory fault planted at the top. The release record
(`runs/release_1_0.rst`) lists what is delivered and the misses above.

**RTL freeze.** The RTL was frozen at commit 79189de. It changed once
since, at 1927378, in the BIST sequencer alone: the memory fault runs
showed that an ignored mask on an even byte and a read address bit 0 stuck
at either value escaped the test. The tile's RTL is unchanged. The tile's
outline is a 95.04 um square (90.72 um core) with 4,330 um2 of cells, 53.0%
of the core, after routing.

## Targets

Figures from the whole runs name their run. clean-1 is `make signoff` from
a clean checkout of commit 3bc0a79: both levels rebuilt, the whole sign-off
of the tile and of the top (each SIGNOFF PASS), and the own checks. Its
layouts are byte for byte those of signoff-4 (commit 7e73d63, whose design
files 3bc0a79 keeps), and its figures equal signoff-4's
(`runs/clean_1.rst`).

| target | limit | measured | from |
|---|---|---|---|
| element evaluations per cycle | 1,024 | 1,024 | clean-1 (bench `workload`), commit 3bc0a79 |
| element to element inside a tile | 1 cycle | 1 | clean-1 (top bench `latency`), commit 3bc0a79 |
| element to element across tiles | at most 5 cycles | 4 | clean-1 (top bench `latency`), commit 3bc0a79 |
| BIST, all 8 macros, both ports and masks | under 3,000 cycles | 1,555 from the start request to done on the final netlist (the bench's TAP polling sees done within 1,684) | clean-1 (own check `bist-replay`; top bench `bist`), commit 3bc0a79 |
| BIST fault detection | each planted fault fails its macro alone | 96 of 96 cases: 9 fault kinds on all 8 macros of the RTL and 2 of the netlist | `make bist-faults`, commit 7e73d63 |
| coverage of lines and branches | 90% | 100% and 100%, tile and top | clean-1, commit 3bc0a79 |
| mutants caught in the tile | 85% of 30, 70% of 20 in control | 100% (30 of 30), 100% (20 of 20) | clean-1 (tile), commit 3bc0a79 |
| mutants caught at the top | 85% of 30, 70% of 20 in control | 96.7% (29 of 30), 95% (19 of 20); both survivors proven equivalent by `make check-mutant-equivalence` (commit 8f03048) | clean-1 (top), commit 3bc0a79 |
| tile cells | planned 25,000 (the locked 50,000 is a ceiling at twice the estimate) | 24,815 synthesized at 8 elements per cluster (27,427 placed with scan, trees and repair) | clean-1 (tile `size`, `placement`), commit 3bc0a79 |
| spine cells | planned 17,000 (the locked 34,000 is a ceiling at twice the estimate) | 14,432 synthesized (30,905 placed with scan, trees and repair) | clean-1 (top `size`, `placement`), commit 3bc0a79 |
| tile outline | 9,000 to 9,100 um2 | 9,032.6 um2 (95.04 um square) | clean-1 (tile `goals`), commit 3bc0a79 |
| top outline | at most 110,100 um2 | 110,084.8 um2 (421.2 x 261.36 um) | clean-1 (top `goals`), commit 3bc0a79 |
| tile setup at SS, 1.176 ns, every mode | >= 0 | +31.2 ps | clean-1 (tile), commit 3bc0a79 |
| tile hold at FF, every mode | >= 0 | +3.7 ps, beyond a 75 ps test-mode pin-skew budget between its trees | clean-1 (tile), commit 3bc0a79 |
| tile utilization | 52% routed | 53.0% (4,330 of 8,230 um2) | clean-1 (tile), commit 3bc0a79 |
| tile static IR drop | 0.4% per rail | 0.061% | clean-1 (tile), commit 3bc0a79 |
| tile power, bench workload at TT | - | 4.95 mW | clean-1 (tile), commit 3bc0a79 |
| top setup and hold, every mode | >= 0 | met in all five modes at SS, TT and FF (setup 0 at the lockup latches, which borrow time; hold +16.7 ps) | clean-1 (top), commit 3bc0a79 |
| top static IR drop | 2.0% per rail | 1.13% (7.9 mV) on VDD, 0.99% on VSS, fed from the 50 um bump array | clean-1 (top), commit 3bc0a79 |
| top power, bench workload at TT | - | 66.7 mW, of which the tiles and register files 63.6 | clean-1 (top), commit 3bc0a79 |
| router DRC and sign-off DRC, both levels | 0 | 0 markers, 0 violations | clean-1, commit 3bc0a79 |
| total static IR drop at the peak workload | at most 2.4% (3% at 1.25 x peak) | 1.19% (tile 0.061% + top 1.129%) | clean-1 (own check `check-ir-split` on its sign-off reports), commit 3bc0a79 |
| flat timing across the hierarchy, 5 modes, SS and FF | >= 0 | setup met, hold +9 ps at FF and +33 ps at SS; tile pin skew at most 53 ps at FF and 73.7 ps at SS against 75 | clean-1 (own check `check-flat-timing`), commit 3bc0a79 |
| SLVT share | at most 35% | 0% (RVT and LVT only; LVT 8.2% of all cells) | clean-1 (own check `check-vt-share`), commit 3bc0a79 |
| scan chains | 16 per tile, 32 at the top within 2% | tile 376 to 377; top 1,598 to 1,603 (0.3%) | clean-1 (own check `check-scan-shift`), commit 3bc0a79; `check_floorplan.py` on the routed DEFs at 7e73d63; chain lists in `handoff/scan` |
| scan shift through every chain | all chains | passes on the final tile and top netlists | clean-1 (own check `check-scan-shift`), commit 3bc0a79 |
| scan patterns on the final netlists | no mismatch | tile 2,306 patterns (14,083,971 bits), top 531 (27,242,416 bits), every scan-out bit compared, no mismatch | clean-1 (`scan-replay` in the own checks), commit 3bc0a79 |
| stuck-at coverage | 95%, the usual hand-off aim | tile 97.70%; spine 68.59% (pending: 26.6% of its faults lie at the register files) | `make scan-coverage`, commit fde4a87 |
| control outputs known after reset | all | passes on the RTL and the final netlists | clean-1 (own check `check-reset-x`), commit 3bc0a79 |
| BIST on the final netlist | passes | passes, all 8 macros | clean-1 (own checks `check-bist-netlist` and `bist-replay`), commit 3bc0a79 |
| hand-off timing views against the routed top | within 2 ps | 146 of 146 arcs | clean-1 (own check `check-views`), commit 3bc0a79 (views of 7cc3086) |

## Using the repository

The flow needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`),
OpenROAD, KLayout, Python 3 and the `signoff` command, which is the
project's sign-off. The tools that run synthesis, layout, simulation,
equivalence and the flat-timing check are named in `tools/README.rst`.

| command | what it does |
|---|---|
| `scripts/check.sh` | the test command that CI runs: the model's and scripts' own tests, the bench, coverage and mutants, the tile through global placement with its equivalence and floorplan checks, and the early sign-off of both levels |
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
