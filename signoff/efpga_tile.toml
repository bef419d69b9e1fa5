include = "signoff/efpga_tile.limits.toml"
design = "designs/efpga_tile.json"

# A run on a copy of the build names its folder with -D build=FOLDER.
[vars]
build = "build/efpga_tile"

[files]
synth = "$build/1_synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/efpga_tile/func.sdc"]

[[mode]]
name = "config"
sdc = ["constraints/efpga_tile/config.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/efpga_tile/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/efpga_tile/capture.sdc"]

# In shift and capture the fabric_clk pin carries the top's cfg_clk, which
# the constraints name cfg_clk_fabric, so it takes the limits of cfg_clk.
[[timing.clock]]
name = "cfg_clk_fabric"
modes = ["shift", "capture"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.035]

# Level links leave 411 ps inside the tile; the spine's wire across the macro takes the rest.
[[timing.port]]
name = ["down_link*", "up_link*", "fabric_rst_n"]
modes = ["func", "config", "shift", "capture"]
input_ns = [0.0, 0.765]
output_ns = [0.0, 0.765]

[[timing.port]]
name = ["ring_in*", "ring_out*"]
modes = ["func", "config", "shift", "capture"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["cfg_shift", "cfg_capture"]
modes = ["func", "config", "shift", "capture"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Ports are driven and loaded as by the spine's registers.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[crossing]]
scheme = "static"
from = ["*config_q*"]
modes = ["func", "config"]
reason = "Configuration bits change only while the fabric is held in reset or its root clock is gated, and no fabric flop captures within 4 cfg_clk cycles of a shift (Cesme-EFPGA plan, Configuration bitstream)."

[[crossing]]
scheme = "static"
from = ["*element_q*"]
to = ["*status_q*"]
modes = ["func", "config"]
reason = "The ring controller captures status only with the fabric root clock gated, so the element flops are still (Cesme-EFPGA interface, CAPTURE)."

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "Lockup latches of the scan chains, one at each change of clock tree and at each chain's end, so that shift holds across trees and partitions."

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops are swapped in after the floorplan and the chains are stitched by placement."

# Power and IR are taken over the peak window of the workload run: its last
# uninterrupted stretch of the case, with every element toggling and every
# block RAM reading and writing at each edge.
[power]
workload = "test=workload"
from_ns = "peak_from_ns"
to_ns = "peak_to_ns"
