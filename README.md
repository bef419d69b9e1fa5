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

**Status.** Both levels are routed at full size on their designed
floorplans, with no router DRC marker, on the layouts of commit 67942b1.
The tile is signed off: its whole run gives SIGNOFF PASS (run signoff-3,
commit 216788e for the bench). The top's whole run (signoff-2) passed every
check but `levels`, which failed only because the tile's run of the time
had failed its mutants; after the tile's pass, `--only levels` passes. A
whole top run with all checks passing in one run has not been made yet, so
the top is not signed off. The project's own checks (flat timing of both
levels with their parasitics, scan shift, four-state reset, BIST on the
netlist, SLVT share, IR split, floorplan and chains) all pass on the final
netlists. `signoff/pending` lists what is known to fail.

**RTL freeze.** The RTL is frozen at commit 79189de; no RTL file has changed
since. From here an RTL change needs a reason from a report, a review or a
failing test. The tile's outline is a 95.04 um square (90.72 um core) with
4,330 um2 of cells, 53.0% of the core, after routing (signoff-2).

## Targets

| target | limit | measured | from |
|---|---|---|---|
| element evaluations per cycle | 1,024 | 1,024 | signoff-2 (bench `workload`), commit 67942b1 |
| element to element inside a tile | 1 cycle | 1 | signoff-2 (top bench `latency`), commit 67942b1 |
| element to element across tiles | at most 5 cycles | 4 | signoff-2 (top bench `latency`), commit 67942b1 |
| BIST, all 8 macros, both ports and masks | under 3,000 cycles | 1,684 (upper bound seen from the TAP) | signoff-2 (top bench `bist`), commit 67942b1 |
| coverage of lines and branches | 90% | 100% and 100%, tile and top | signoff-2, commit 67942b1 |
| mutants caught at the top | 85% of 30, 70% of 20 in control | 96.7% (29 of 30), 90% (18 of 20) | signoff-2 (top), commit 67942b1 |
| mutants caught in the tile | 85% of 30, 70% of 20 in control | 96.7% (29 of 30), 100% (20 of 20) | signoff-3 (tile), commit 216788e |
| tile cells | planned 25,000 (the locked 50,000 is a ceiling at twice the estimate) | 24,815 synthesized at 8 elements per cluster (27,427 placed with scan, trees and repair) | signoff-2 and signoff-3 (tile `size`, `placement`), commits 67942b1 and 216788e |
| spine cells | planned 17,000 (the locked 34,000 is a ceiling at twice the estimate) | 14,429 synthesized (30,826 placed with scan, trees and repair) | signoff-2 (top `size`, `placement`), commit 67942b1 |
| tile setup at SS, 1.176 ns, every mode | >= 0 | +31.2 ps at sign-off | signoff-2 (tile), commit 67942b1 |
| router DRC and sign-off DRC, both levels | 0 | 0 markers, 0 violations | signoff-2 (top), signoff-3 (tile) |
| tile hold at FF, every mode | >= 0 | +3.7 ps at sign-off, beyond a 75 ps test-mode pin-skew budget between its trees | signoff-2 (tile), commit 67942b1 |
| tile utilization | 52% routed | 53.0% (4,330 of 8,230 um2) | signoff-2 (tile), commit 67942b1 |
| tile static IR drop | 0.4% per rail | 0.061% | signoff-2 (tile), commit 67942b1 |
| tile power, bench workload at TT | - | 4.98 mW | signoff-2 (tile), commit 67942b1 |
| top setup and hold, every mode | >= 0 | met in all five modes at SS, TT and FF (setup 0 at the lockup latches, which borrow time; hold +16.6 ps) | signoff-2 (top), commit 67942b1 |
| top static IR drop | 2.0% per rail | 1.12% (7.9 mV), fed from the 50 um bump array | signoff-2 (top), commit 67942b1 |
| top power, bench workload at TT | - | 67.1 mW, of which the tiles 63.6 | signoff-2 (top), commit 67942b1 |
| total static IR drop at the peak workload | at most 2.4% (3% at 1.25 x peak) | 1.18% (tile 0.061% + top 1.123%) | own check `check-ir-split`, commit 67942b1 |
| flat timing across the hierarchy, 5 modes, SS and FF | >= 0 | setup met, hold +9 ps at FF and +34 ps at SS; tile pin skew 47 ps at FF and 65 ps at SS against 75 | own check `check-flat-timing`, commit 67942b1 |
| SLVT share | at most 35% | 0% (RVT and LVT only; LVT 7.8% of all cells) | own check `check-vt-share`, commit 67942b1 |
| scan chains | 16 per tile, 32 at the top within 2% | tile 376 to 377; top 1,598 to 1,603 (0.3%) | own checks `check-scan-shift` and `check_floorplan.py`, commit 67942b1 |
| scan shift through every chain | all chains | passes on the final tile and top netlists | own check `check-scan-shift`, commit 67942b1 |
| control outputs known after reset | all | passes on the RTL and the final netlists | own check `check-reset-x`, commit 67942b1 |
| BIST on the final netlist | passes | passes, all 8 macros | own check `check-bist-netlist`, commit 67942b1 |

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
| `make signoff` | the whole sign-off of the tile and the top, then the project's own checks (`make own-checks`) |
| `make bump-sources` | regenerates the top's bump feed points for sign-off's IR drop (`signoff/efpga_top.sources.toml`) |
| `python3 tests/gen_cases.py` | regenerates the bench's cases in `tests/cases/` from the reference model |

`build/` holds every result and is never committed. Each stage reruns when
the content of its inputs changes.
