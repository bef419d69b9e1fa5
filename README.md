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

**Status: not signed off.** Both levels are routed at full size on their
designed floorplans, with no router DRC marker. The tile has passed every
logic, timing, layout and deck check of the sign-off command (run
signoff-1); its function group runs at the top, where the bench and
mutants pass. The top meets setup and hold at sign-off in every mode and passes its
crossings once they are listed, and it still fails a buffer at the
`fabric_clk` port and its IR drop (run top-signoff-1). The project's own flat-timing and IR-split checks have not
been run on the routed top; `signoff/pending` lists what is known
to fail, and `runs/` records each run.

## Targets

| target | limit | measured | from |
|---|---|---|---|
| element evaluations per cycle | 1,024 | 1,024 | function-1 (bench `workload`), commit 6ff99c5 |
| element to element inside a tile | 1 cycle | 1 | function-1 (bench `latency`), commit 6ff99c5 |
| element to element across tiles | at most 5 cycles | 4 | function-1 (bench `latency`), commit 6ff99c5 |
| BIST, all 8 macros, both ports and masks | under 3,000 cycles | 1,684 (upper bound seen from the TAP) | function-1 (bench `bist`), commit 6ff99c5 |
| mutants caught | 85% of 30, 70% of 20 in control | 100% (30 of 30), 85% (17 of 20) | function-1, commit 6ff99c5 |
| tile cells | planned 25,000 | 24,815 at 8 elements per cluster | synth-1, commit a28ec9e |
| spine cells | planned 17,000 | 15,213 | synth-1, commit be97067 |
| tile setup at SS, 1.176 ns, every mode | >= 0 | +62.2 ps at sign-off | signoff-1, commit 313a8e3 |
| tile hold at FF, every mode | >= 0 | +3.7 ps at sign-off, beyond a 30 ps test-mode pin-skew budget | signoff-1, commit 313a8e3 |
| tile utilization | 52% routed | 53.0% | signoff-1, commit 313a8e3 |
| tile static IR drop | 0.4% per rail | 0.066% | signoff-1, commit 313a8e3 |
| top static IR drop | 2.0% per rail | 210% at block RAM 7: the spine's M5 and M7 straps never cross, so the spine reaches the upper grid through one via stack per net | top-signoff-1, commit 313a8e3 |
| total static IR drop at 1.25 x peak | at most 3% | not yet measured | |
| top setup and hold, every mode | >= 0 | met at sign-off in all five modes and three corners, tiles by their views | top-signoff-1, commit 313a8e3 |
| SLVT share | at most 35% | 0% (RVT and LVT only; LVT 5.1% of tile cells) | own check `check-vt-share`, commit 326a63b |
| scan chains | 16 per tile, 32 at the top within 2% | tile 376 to 377; top 1,598 to 1,603 (0.3%) | own check `check-scan-shift`, commit 326a63b |
| scan shift through every chain | all chains | passes on the routed tile and the placed top | own check `check-scan-shift`, commit 326a63b |
| BIST on the final netlist | passes | passes on the placed top netlist | own check `check-bist-netlist`, commit 326a63b |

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
| `make signoff` | the whole sign-off of the tile and the top, then the project's own checks (`make own-checks`) |
| `python3 tests/gen_cases.py` | regenerates the bench's cases in `tests/cases/` from the reference model |

`build/` holds every result and is never committed. Each stage reruns when
the content of its inputs changes.
