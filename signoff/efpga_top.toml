include = ["signoff/efpga_top.limits.toml", "signoff/efpga_top.sources.toml"]
design = "designs/efpga_top.json"
patience = 3

# A run on a copy of the build names its folder with -D build=FOLDER.
[vars]
build = "build/efpga_top"

[files]
synth = "$build/1_synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/efpga_top/func.sdc"]

[[mode]]
name = "config"
sdc = ["constraints/efpga_top/config.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/efpga_top/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/efpga_top/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/efpga_top/bist.sdc"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "efpga_tile"
lef = "build/efpga_tile/efpga_tile.lef"
gds = "build/efpga_tile/final.gds"
lib = { slow = "build/efpga_tile/efpga_tile_slow.lib", typical = "build/efpga_tile/efpga_tile_typical.lib", fast = "build/efpga_tile/efpga_tile_fast.lib" }

# The TAP keeps running in the test modes, since it holds test_mode.
[[timing.clock]]
name = "tck"
modes = ["shift", "capture"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.035]

# The test modes keep the functional budgets of every port.
[[timing.port]]
name = ["soc_in*", "soc_out*"]
modes = ["shift", "capture"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]

[[timing.port]]
name = ["ring_in*", "ring_out*"]
modes = ["shift", "capture"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["tdi", "tms", "tdo"]
modes = ["shift", "capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Ports are driven and loaded as by SoC registers beside the macro.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_controller.hold_request", "u_ring_controller.stop_request", "u_fabric_control.hold_ack", "u_fabric_control.stop_ack", "u_jtag_tap.bist_start_request", "u_bist_sequencer.start_ack", "u_bist_sequencer.done", "u_bist_sequencer.refused", "u_bist_sequencer.all_pass"]
reason = "Level handshakes between the ring controller, the fabric control, the BIST and the TAP, each taken through a two-flop synchronizer in the receiving domain."

[[crossing]]
scheme = "reset"
from = ["fabric_rst_n", "cfg_rst_n"]
reason = "Asserted and released through the two-flop reset synchronizer of its own domain."

[[crossing]]
scheme = "qualified"
from = ["u_bist_sequencer.pass", "u_bist_sequencer.fail"]
to = ["u_jtag_tap.pass_held", "u_jtag_tap.fail_held"]
reason = "The TAP samples the results only while the synchronized done is high, and they settle a cycle before done rises."

[[crossing]]
scheme = "static"
from = ["u_spine.u_segment_a.config_q", "u_spine.u_segment_b.config_q"]
reason = "Configuration bits change only while the fabric is held in reset or its root clock is gated, and no fabric flop or register-file pin captures within 4 cfg_clk cycles of a shift (Cesme-EFPGA plan, Configuration bitstream)."

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 has the TAP follow TMS from the first tck edge after reset, so trst_n is released directly, with tck idle at the release (Cesme-EFPGA interface, Resets)."

[[crossing]]
scheme = "static"
from = ["scan_in", "g_tile[*].u_tile.scan_out"]
to = ["g_tile[*].u_tile.scan_in"]
reason = "Scan chain wires carry data only with scan_en high in shift mode, where cfg_clk drives every flop."

[[crossing]]
scheme = "other"
from = ["u_fabric_control.hold_ack", "u_fabric_control.stop_ack"]
modes = ["config", "bist"]
reason = "These modes hold the fabric hold by case analysis, so the acknowledges stand still at the ring controller's synchronizers."

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "Lockup latches of the scan chains, one at each change of clock tree and at each chain's end, so that shift holds across trees and partitions."

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops are swapped in after the floorplan and the spine segments are stitched by placement."

# HAND-OFF VIEWS
# make handoff writes them from the final layouts and make handoff-update
# copies them into handoff/, where they are committed.
[[rebuilt]]
committed = "handoff/efpga_top.lef"
built = "build/handoff/efpga_top.lef"

[[rebuilt]]
committed = "handoff/lib/*.lib"
built = "build/handoff/lib/*.lib"

# Power and IR are taken over the peak window of the workload run: its last
# uninterrupted stretch of the case, with every element toggling and every
# block RAM reading and writing at each edge.
[power]
workload = "test=workload"
from_ns = "peak_from_ns"
to_ns = "peak_to_ns"

# MEMORY FAULTS
# Each patch plants one fault in the register-file model of one block RAM,
# and the replay of the BIST vectors must then read that macro as failed.
[[fault]]
patch = "tests/faults/sram_stuck_cell.patch"
command = "make bist-replay-rtl"
says = "(result.fail[5]): expected 0, got 1"

[[fault]]
patch = "tests/faults/sram_address_alias.patch"
command = "make bist-replay-rtl"
says = "(result.fail[2]): expected 0, got 1"

[[fault]]
patch = "tests/faults/sram_coupling.patch"
command = "make bist-replay-rtl"
says = "(result.fail[0]): expected 0, got 1"

[[fault]]
patch = "tests/faults/sram_mask_ignored.patch"
command = "make bist-replay-rtl"
says = "(result.fail[7]): expected 0, got 1"

[[fault]]
patch = "tests/faults/sram_read_address.patch"
command = "make bist-replay"
says = "(result.fail[3]): expected 0, got 1"
needs = ["build/efpga_top/final.v", "build/efpga_tile/final.v"]
release = true
