# Cesme-EFPGA

Cesme-EFPGA is an embedded FPGA macro in ASAP7 for 850 MHz at the slow corner
(SS, 0.63 V, 100 C). Eight hardened logic tiles of 128 LUT4 elements each
stand in two rows around a spine that holds the level-link crossbar, 128 SoC
inputs and outputs, eight 128 x 64 block RAMs, the configuration ring
controller, an IEEE 1149.1 TAP and the memory BIST. The tile (`efpga_tile`)
is hardened once and placed eight times in the top (`efpga_top`).

![The top level after placement](runs/efpga_top_placed.png)

The specification is in `doc/plan.rst` (architecture, network wiring,
bitstream layout, clocking and floorplan) and `doc/interface.rst` (ports,
registers, commands and the outcome wherever requests meet). The design
review is `doc/design_review.rst`, the integration notes
`doc/integration.rst`, and the runs that decided something are in `runs/`.

**Status: not signed off.** Both levels are placed at full size on their
designed floorplans. The tile is routed and extracted; the top is not yet
routed. No whole sign-off run has been made at either level.

## Targets

| target | limit | measured | from |
|---|---|---|---|
| element evaluations per cycle | 1,024 | 1,024 | bench `workload`, commit b6f2295 |
| element to element inside a tile | 1 cycle | 1 | bench `latency`, commit b6f2295 |
| element to element across tiles | at most 5 cycles | 4 | bench `latency`, commit b6f2295 |
| BIST, all 8 macros, both ports and masks | under 3,000 cycles | 1,684 (upper bound from the TAP) | bench `bist`, commit b6f2295 |
| tile cells | planned 25,000 | 24,815 at 8 elements per cluster | synth-1, commit a28ec9e |
| spine cells | planned 17,000 | 15,213 | synth-1, commit be97067 |
| tile setup at SS, 1.176 ns | WNS >= 0 | +55 ps placed (ideal clocks); +17.6 ps routed and extracted (flow's own report) | place-1, commit 2512ddc; route-1, commit e078d20 |
| tile hold at FF | >= 0 | +4.5 ps routed and extracted (flow's own report) | route-1, commit e078d20 |
| top setup at SS | WNS >= 0 | +299 ps placed (ideal clocks) | place-1, commit 7d7df1f |
| tile utilization | 52% routed | 46.4% placed | place-1, commit 2512ddc |
| SLVT share | at most 35% | 0% (no SLVT cells used) | synthesis settings |
| scan chains | 16 per tile, within 2% | 16 of 376 to 377 flops, one tree change each | place-1, commit 2512ddc |
| static IR drop at 1.25 x peak | at most 3% | not run | |
| timing closed in every mode | all five modes | not run at sign-off | |

## Using the repository

The flow needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`),
OpenROAD, KLayout, Python 3 and the `signoff` command, which is the
project's sign-off. The tools that run synthesis, layout, simulation and
equivalence are named in `tools/README.rst`.

| command | what it does |
|---|---|
| `scripts/check.sh` | the test command that CI runs: the model's and scripts' own tests, the bench and mutants, the tile through global placement with its equivalence and floorplan checks, and the early sign-off of both levels |
| `make place` | both levels through detailed placement |
| `make final` | both levels routed, filled, with GDS |
| `python3 tests/gen_cases.py` | regenerates the bench's cases in `tests/cases/` from the reference model |

`build/` holds every result and is never committed. Each stage reruns when
the content of its inputs changes.
