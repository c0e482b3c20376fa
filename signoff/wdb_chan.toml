# Opuwo-WDB channel partition
include = "signoff/wdb_chan.limits.toml"
design = "designs/wdb_chan.json"

[files]
synth = "build/synth/wdb_chan/synth.v"
def = "build/flow/wdb_chan/6_final.def"
gds = "build/flow/wdb_chan/6_final.gds"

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
model = ["tb/models/fakeregfile_64x64.sv"]

# Scan is stitched in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# SRAM power is an estimate
[power]
macro_mw.fakeregfile_64x64 = 2.5

# Recovery goals of release 1.2
# Cell area and power must come out below release 1.1's on the same workload,
# as derived in the recovery's run record.
[[goal]]
figure = "cell_area_um2"
max = 5324.0

[[goal]]
figure = "power_mw"
max = 87.3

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

# Planted faults of the design review
[[fault]]
patch = "tests/faults/dr1_no_hold.patch"
fails = "bench:run/test=replay,seed=5"

[[fault]]
patch = "tests/faults/dr2_queue_kept.patch"
fails = "bench:run/test=replay,seed=5"

[[fault]]
patch = "tests/faults/dr3_half_unmarked.patch"
fails = "bench:run/test=replay,seed=5"

[[fault]]
patch = "tests/faults/dr4_any_launch_taken.patch"
fails = "bench:run/test=launch_errors,seed=3"

[[fault]]
patch = "tests/faults/dr6_window_from_launch.patch"
fails = "bench:run/test=replay,seed=5"

[[fault]]
patch = "tests/faults/dr7_full_flag_first_beat.patch"
fails = "bench:run/test=random,seed=1"

[[fault]]
patch = "tests/faults/dr8_lane_mask.patch"
fails = "bench:run/test=random,seed=1"

[[fault]]
patch = "tests/faults/dr14_alert_edge.patch"
fails = "bench:run/test=replay,seed=5"

[[fault]]
patch = "tests/faults/dr16_offer_withdrawn.patch"
fails = "bench:run/test=reset_apb,seed=7"

[[fault]]
patch = "tests/faults/dr17_enable_stops_replays.patch"
fails = "bench:run/test=config,seed=8"

[[fault]]
patch = "tests/faults/dr18_free_line_launched.patch"
fails = "bench:run/test=reset_core,seed=6"

[[fault]]
patch = "tests/faults/crc_zero_start.patch"
fails = "bench:run/test=random,seed=1"

[[fault]]
patch = "tests/faults/parity_even.patch"
fails = "bench:run/test=random,seed=1"

[[fault]]
patch = "tests/faults/dr19_pick_pending.patch"
fails = "bench:run/test=directed,seed=12"

[[fault]]
patch = "tests/faults/dr20_choice_kept.patch"
fails = "bench:run/test=directed,seed=12"

[[fault]]
patch = "tests/faults/dr22_recent_merges.patch"
fails = "bench:run/test=directed,seed=12"

[[fault]]
patch = "tests/faults/dr23_dropped_repicked.patch"
fails = "bench:run/test=directed,seed=12"
