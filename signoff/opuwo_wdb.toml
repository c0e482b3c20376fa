# Opuwo-WDB top level
include = "signoff/opuwo_wdb.limits.toml"
design = "designs/opuwo_wdb.json"

[files]
synth = "build/synth/opuwo_wdb/synth.v"
def = "build/flow/opuwo_wdb/6_final.def"
gds = "build/flow/opuwo_wdb/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/opuwo_wdb.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/opuwo_wdb.shift.sdc"]

# Line store SRAM, with the bench's model of its real pins
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# Hardened channel partition
[[macro]]
name = "wdb_chan"
lef = "build/flow/wdb_chan/wdb_chan.lef"
gds = "build/flow/wdb_chan/6_final.gds"
lib = { slow = "build/flow/wdb_chan/wdb_chan_slow.lib", typical = "build/flow/wdb_chan/wdb_chan_typical.lib", fast = "build/flow/wdb_chan/wdb_chan_fast.lib" }

# Scan is stitched in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# SRAM power is an estimate
[power]
macro_mw.fakeregfile_64x64 = 2.5
