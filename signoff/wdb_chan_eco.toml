# Opuwo-WDB channel partition, release 1.1 change on the 1.0 layout
include = "signoff/wdb_chan.limits.toml"
design = "designs/wdb_chan_eco.json"

# Patched RTL's synthesis and the changed layout
[files]
synth = "build/eco/synth/wdb_chan/synth.v"
def = "build/flow/wdb_chan_eco/6_final.def"
gds = "build/flow/wdb_chan_eco/6_final.gds"

# Only the CRC change may differ from 1.0
[frozen]
start = "build/flow/wdb_chan/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the change adds one inverter in front of six CRC registers, in free sites next to them, and leaves every cell, pin and clock tree cell of 1.0 where it was; only the fill under the inverters gives way"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/wdb_chan.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wdb_chan.shift.sdc"]

# Line store SRAM, with the bench's model of its real pins
[[macro]]
name = "fakeregfile_64x64"
model = ["build/eco/src/tb/models/fakeregfile_64x64.sv"]

# Scan is stitched in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# SRAM power is an estimate
[power]
macro_mw.fakeregfile_64x64 = 2.5

# Partition port budgets, derived in the partition port budgets document
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 0.62]

[[timing.port]]
name = ["in_valid", "in_addr", "in_data", "in_be", "ft_in_*"]
modes = ["func"]
input_ns = [0.0, 0.60]

[[timing.port]]
name = ["ft_out_*"]
modes = ["func"]
output_ns = [-0.03, 0.50]

[[timing.port]]
name = ["evt_*"]
modes = ["func"]
output_ns = [-0.03, 0.56]

[[timing.port]]
name = ["in_credit"]
modes = ["func"]
output_ns = [0.0, 0.79]

[[timing.port]]
name = ["cs_offer_ready"]
modes = ["func"]
input_ns = [-0.03, 0.615]

[[timing.port]]
name = ["cs_launch_*"]
modes = ["func"]
input_ns = [-0.03, 0.70]

[[timing.port]]
name = ["cs_offer_valid", "cs_offer"]
modes = ["func"]
output_ns = [-0.02, 0.75]

[[timing.port]]
name = ["phy_alert"]
modes = ["func"]
input_ns = [-0.03, 0.60]

[[timing.port]]
name = ["phy_wrdata*"]
modes = ["func"]
output_ns = [-0.02, 0.62]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["scan_out"]
modes = ["shift"]
output_ns = [0.0, 4.85]

[[timing.port]]
name = ["cs_offer_valid", "cs_offer"]
modes = ["shift"]
output_ns = [-0.02, 4.5]

[[timing.port]]
name = ["phy_wrdata*"]
modes = ["shift"]
output_ns = [-0.02, 4.5]

[[timing.port]]
name = ["evt_*"]
modes = ["shift"]
output_ns = [-0.03, 4.5]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Bounds on the change, derived in the change's run record
[[goal]]
figure = "cells_added"
max = 6

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 12

# The 1.0 start value, put back in the RTL patch
[[fault]]
patch = "tests/faults/eco_crc_zero_start.patch"
build = "make eco-src"
fails = "bench:run/test=random,seed=1"
