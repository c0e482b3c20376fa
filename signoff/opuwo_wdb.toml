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

# Crossings between apb_pclk and clk
# The configuration and counter transfers are four-phase handshakes: the
# sender holds its data while its request level is out, and the receiver loads
# the data on the synchronized level (Opuwo-WDB specification, configuration
# transfer and resets).
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.apb_stale_q", "u_apb_regs.cfg_req_q", "u_apb_regs.cnt_req_q", "u_core_cfg.cfg_ack_q",
        "u_core_cfg.cfg_needed_q", "u_core_cfg.cnt_ack_q", "u_core_reset.stage2_q"]
reason = "request, acknowledge and status levels of the handshakes, and the core's reset state, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.shadow_window_q", "u_apb_regs.shadow_timeout_q", "u_apb_regs.shadow_enable_q",
        "u_apb_regs.shadow_threshold_q", "u_apb_regs.cnt_channel_q", "u_apb_regs.cnt_index_q"]
to = ["u_core_cfg.window_q", "u_core_cfg.timeout_q", "u_core_cfg.enable_q", "u_core_cfg.threshold_q",
      "u_core_cfg.snapshot_q"]
reason = "held by the APB side while its request is out, and loaded by the core on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_core_cfg.snapshot_q"]
to = ["u_apb_regs.prdata_q"]
reason = "held by the core while its acknowledge is out, and read by the APB side on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1_q"]
reason = "asynchronous core reset into its synchronizer"

[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
to = ["u_apb_reset.stage1_q"]
reason = "asynchronous APB reset into its synchronizer"

[[crossing]]
scheme = "other"
from = ["u_apb_regs.*"]
to = ["scan_out"]
reason = "the last flops of the two apb_pclk chains drive scan_out, which is defined only in the shift mode and cut in the func mode; layout picks those flops when it stitches the chains by location, and in the layouts of release 1.2 both are APB register flops"

# Scan is stitched in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Power and drop analysis
# Each partition draws what its own sign-off found, SRAM estimates included.
# Recovery goals of release 1.2
# Cell area and power must come out below release 1.1's on the same workload,
# as derived in the recovery's run record.
[[goal]]
figure = "cell_area_um2"
max = 4909.0

[[goal]]
figure = "power_mw"
max = 368.4

[power]
# Feed points, written by scripts/power_sources.py from the top's grid
# (16 um pads, feed points of each rail 48 um apart)
sources.VDD = [
  ["M9", 8.496, 2.995],
  ["M9", 8.496, 4.995],
  ["M9", 8.496, 6.995],
  ["M9", 8.496, 8.995],
  ["M9", 8.496, 10.995],
  ["M9", 8.496, 12.995],
  ["M9", 8.496, 14.995],
  ["M9", 8.496, 16.995],
  ["M9", 8.496, 18.995],
  ["M9", 8.496, 50.995],
  ["M9", 8.496, 52.995],
  ["M9", 8.496, 54.995],
  ["M9", 8.496, 56.995],
  ["M9", 8.496, 58.995],
  ["M9", 8.496, 60.995],
  ["M9", 8.496, 62.995],
  ["M9", 8.496, 64.995],
  ["M9", 8.496, 66.995],
  ["M9", 8.496, 98.995],
  ["M9", 8.496, 100.995],
  ["M9", 8.496, 102.995],
  ["M9", 8.496, 104.995],
  ["M9", 8.496, 106.995],
  ["M9", 8.496, 108.995],
  ["M9", 8.496, 110.995],
  ["M9", 8.496, 112.995],
  ["M9", 8.496, 114.995],
  ["M9", 56.496, 2.995],
  ["M9", 56.496, 4.995],
  ["M9", 56.496, 6.995],
  ["M9", 56.496, 8.995],
  ["M9", 56.496, 10.995],
  ["M9", 56.496, 12.995],
  ["M9", 56.496, 14.995],
  ["M9", 56.496, 16.995],
  ["M9", 56.496, 18.995],
  ["M9", 56.496, 50.995],
  ["M9", 56.496, 52.995],
  ["M9", 56.496, 54.995],
  ["M9", 56.496, 56.995],
  ["M9", 56.496, 58.995],
  ["M9", 56.496, 60.995],
  ["M9", 56.496, 62.995],
  ["M9", 56.496, 64.995],
  ["M9", 56.496, 66.995],
  ["M9", 56.496, 98.995],
  ["M9", 56.496, 100.995],
  ["M9", 56.496, 102.995],
  ["M9", 56.496, 104.995],
  ["M9", 56.496, 106.995],
  ["M9", 56.496, 108.995],
  ["M9", 56.496, 110.995],
  ["M9", 56.496, 112.995],
  ["M9", 56.496, 114.995],
  ["M9", 104.496, 2.995],
  ["M9", 104.496, 4.995],
  ["M9", 104.496, 6.995],
  ["M9", 104.496, 8.995],
  ["M9", 104.496, 10.995],
  ["M9", 104.496, 12.995],
  ["M9", 104.496, 14.995],
  ["M9", 104.496, 16.995],
  ["M9", 104.496, 18.995],
  ["M9", 104.496, 50.995],
  ["M9", 104.496, 52.995],
  ["M9", 104.496, 54.995],
  ["M9", 104.496, 56.995],
  ["M9", 104.496, 58.995],
  ["M9", 104.496, 60.995],
  ["M9", 104.496, 62.995],
  ["M9", 104.496, 64.995],
  ["M9", 104.496, 66.995],
  ["M9", 104.496, 98.995],
  ["M9", 104.496, 100.995],
  ["M9", 104.496, 102.995],
  ["M9", 104.496, 104.995],
  ["M9", 104.496, 106.995],
  ["M9", 104.496, 108.995],
  ["M9", 104.496, 110.995],
  ["M9", 104.496, 112.995],
  ["M9", 104.496, 114.995],
  ["M9", 152.496, 2.995],
  ["M9", 152.496, 4.995],
  ["M9", 152.496, 6.995],
  ["M9", 152.496, 8.995],
  ["M9", 152.496, 10.995],
  ["M9", 152.496, 12.995],
  ["M9", 152.496, 14.995],
  ["M9", 152.496, 16.995],
  ["M9", 152.496, 18.995],
  ["M9", 152.496, 50.995],
  ["M9", 152.496, 52.995],
  ["M9", 152.496, 54.995],
  ["M9", 152.496, 56.995],
  ["M9", 152.496, 58.995],
  ["M9", 152.496, 60.995],
  ["M9", 152.496, 62.995],
  ["M9", 152.496, 64.995],
  ["M9", 152.496, 66.995],
  ["M9", 152.496, 98.995],
  ["M9", 152.496, 100.995],
  ["M9", 152.496, 102.995],
  ["M9", 152.496, 104.995],
  ["M9", 152.496, 106.995],
  ["M9", 152.496, 108.995],
  ["M9", 152.496, 110.995],
  ["M9", 152.496, 112.995],
  ["M9", 152.496, 114.995],
  ["M9", 200.496, 2.995],
  ["M9", 200.496, 4.995],
  ["M9", 200.496, 6.995],
  ["M9", 200.496, 8.995],
  ["M9", 200.496, 10.995],
  ["M9", 200.496, 12.995],
  ["M9", 200.496, 14.995],
  ["M9", 200.496, 16.995],
  ["M9", 200.496, 18.995],
  ["M9", 200.496, 50.995],
  ["M9", 200.496, 52.995],
  ["M9", 200.496, 54.995],
  ["M9", 200.496, 56.995],
  ["M9", 200.496, 58.995],
  ["M9", 200.496, 60.995],
  ["M9", 200.496, 62.995],
  ["M9", 200.496, 64.995],
  ["M9", 200.496, 66.995],
  ["M9", 200.496, 98.995],
  ["M9", 200.496, 100.995],
  ["M9", 200.496, 102.995],
  ["M9", 200.496, 104.995],
  ["M9", 200.496, 106.995],
  ["M9", 200.496, 108.995],
  ["M9", 200.496, 110.995],
  ["M9", 200.496, 112.995],
  ["M9", 200.496, 114.995],
  ["M9", 248.496, 2.995],
  ["M9", 248.496, 4.995],
  ["M9", 248.496, 6.995],
  ["M9", 248.496, 8.995],
  ["M9", 248.496, 10.995],
  ["M9", 248.496, 12.995],
  ["M9", 248.496, 14.995],
  ["M9", 248.496, 16.995],
  ["M9", 248.496, 18.995],
  ["M9", 248.496, 50.995],
  ["M9", 248.496, 52.995],
  ["M9", 248.496, 54.995],
  ["M9", 248.496, 56.995],
  ["M9", 248.496, 58.995],
  ["M9", 248.496, 60.995],
  ["M9", 248.496, 62.995],
  ["M9", 248.496, 64.995],
  ["M9", 248.496, 66.995],
  ["M9", 248.496, 98.995],
  ["M9", 248.496, 100.995],
  ["M9", 248.496, 102.995],
  ["M9", 248.496, 104.995],
  ["M9", 248.496, 106.995],
  ["M9", 248.496, 108.995],
  ["M9", 248.496, 110.995],
  ["M9", 248.496, 112.995],
  ["M9", 248.496, 114.995],
  ["M9", 296.496, 2.995],
  ["M9", 296.496, 4.995],
  ["M9", 296.496, 6.995],
  ["M9", 296.496, 8.995],
  ["M9", 296.496, 10.995],
  ["M9", 296.496, 12.995],
  ["M9", 296.496, 14.995],
  ["M9", 296.496, 16.995],
  ["M9", 296.496, 18.995],
  ["M9", 296.496, 50.995],
  ["M9", 296.496, 52.995],
  ["M9", 296.496, 54.995],
  ["M9", 296.496, 56.995],
  ["M9", 296.496, 58.995],
  ["M9", 296.496, 60.995],
  ["M9", 296.496, 62.995],
  ["M9", 296.496, 64.995],
  ["M9", 296.496, 66.995],
  ["M9", 296.496, 98.995],
  ["M9", 296.496, 100.995],
  ["M9", 296.496, 102.995],
  ["M9", 296.496, 104.995],
  ["M9", 296.496, 106.995],
  ["M9", 296.496, 108.995],
  ["M9", 296.496, 110.995],
  ["M9", 296.496, 112.995],
  ["M9", 296.496, 114.995],
  ["M9", 344.496, 2.995],
  ["M9", 344.496, 4.995],
  ["M9", 344.496, 6.995],
  ["M9", 344.496, 8.995],
  ["M9", 344.496, 10.995],
  ["M9", 344.496, 12.995],
  ["M9", 344.496, 14.995],
  ["M9", 344.496, 16.995],
  ["M9", 344.496, 18.995],
  ["M9", 344.496, 50.995],
  ["M9", 344.496, 52.995],
  ["M9", 344.496, 54.995],
  ["M9", 344.496, 56.995],
  ["M9", 344.496, 58.995],
  ["M9", 344.496, 60.995],
  ["M9", 344.496, 62.995],
  ["M9", 344.496, 64.995],
  ["M9", 344.496, 66.995],
  ["M9", 344.496, 98.995],
  ["M9", 344.496, 100.995],
  ["M9", 344.496, 102.995],
  ["M9", 344.496, 104.995],
  ["M9", 344.496, 106.995],
  ["M9", 344.496, 108.995],
  ["M9", 344.496, 110.995],
  ["M9", 344.496, 112.995],
  ["M9", 344.496, 114.995],
  ["M9", 392.496, 2.995],
  ["M9", 392.496, 4.995],
  ["M9", 392.496, 6.995],
  ["M9", 392.496, 8.995],
  ["M9", 392.496, 10.995],
  ["M9", 392.496, 12.995],
  ["M9", 392.496, 14.995],
  ["M9", 392.496, 16.995],
  ["M9", 392.496, 18.995],
  ["M9", 392.496, 50.995],
  ["M9", 392.496, 52.995],
  ["M9", 392.496, 54.995],
  ["M9", 392.496, 56.995],
  ["M9", 392.496, 58.995],
  ["M9", 392.496, 60.995],
  ["M9", 392.496, 62.995],
  ["M9", 392.496, 64.995],
  ["M9", 392.496, 66.995],
  ["M9", 392.496, 98.995],
  ["M9", 392.496, 100.995],
  ["M9", 392.496, 102.995],
  ["M9", 392.496, 104.995],
  ["M9", 392.496, 106.995],
  ["M9", 392.496, 108.995],
  ["M9", 392.496, 110.995],
  ["M9", 392.496, 112.995],
  ["M9", 392.496, 114.995],
  ["M9", 440.496, 2.995],
  ["M9", 440.496, 4.995],
  ["M9", 440.496, 6.995],
  ["M9", 440.496, 8.995],
  ["M9", 440.496, 10.995],
  ["M9", 440.496, 12.995],
  ["M9", 440.496, 14.995],
  ["M9", 440.496, 16.995],
  ["M9", 440.496, 18.995],
  ["M9", 440.496, 50.995],
  ["M9", 440.496, 52.995],
  ["M9", 440.496, 54.995],
  ["M9", 440.496, 56.995],
  ["M9", 440.496, 58.995],
  ["M9", 440.496, 60.995],
  ["M9", 440.496, 62.995],
  ["M9", 440.496, 64.995],
  ["M9", 440.496, 66.995],
  ["M9", 440.496, 98.995],
  ["M9", 440.496, 100.995],
  ["M9", 440.496, 102.995],
  ["M9", 440.496, 104.995],
  ["M9", 440.496, 106.995],
  ["M9", 440.496, 108.995],
  ["M9", 440.496, 110.995],
  ["M9", 440.496, 112.995],
  ["M9", 440.496, 114.995],
  ["M9", 488.496, 2.995],
  ["M9", 488.496, 4.995],
  ["M9", 488.496, 6.995],
  ["M9", 488.496, 8.995],
  ["M9", 488.496, 10.995],
  ["M9", 488.496, 12.995],
  ["M9", 488.496, 14.995],
  ["M9", 488.496, 16.995],
  ["M9", 488.496, 18.995],
  ["M9", 488.496, 50.995],
  ["M9", 488.496, 52.995],
  ["M9", 488.496, 54.995],
  ["M9", 488.496, 56.995],
  ["M9", 488.496, 58.995],
  ["M9", 488.496, 60.995],
  ["M9", 488.496, 62.995],
  ["M9", 488.496, 64.995],
  ["M9", 488.496, 66.995],
  ["M9", 488.496, 98.995],
  ["M9", 488.496, 100.995],
  ["M9", 488.496, 102.995],
  ["M9", 488.496, 104.995],
  ["M9", 488.496, 106.995],
  ["M9", 488.496, 108.995],
  ["M9", 488.496, 110.995],
  ["M9", 488.496, 112.995],
  ["M9", 488.496, 114.995],
  ["M9", 536.496, 2.995],
  ["M9", 536.496, 4.995],
  ["M9", 536.496, 6.995],
  ["M9", 536.496, 8.995],
  ["M9", 536.496, 10.995],
  ["M9", 536.496, 12.995],
  ["M9", 536.496, 14.995],
  ["M9", 536.496, 16.995],
  ["M9", 536.496, 18.995],
  ["M9", 536.496, 50.995],
  ["M9", 536.496, 52.995],
  ["M9", 536.496, 54.995],
  ["M9", 536.496, 56.995],
  ["M9", 536.496, 58.995],
  ["M9", 536.496, 60.995],
  ["M9", 536.496, 62.995],
  ["M9", 536.496, 64.995],
  ["M9", 536.496, 66.995],
  ["M9", 536.496, 98.995],
  ["M9", 536.496, 100.995],
  ["M9", 536.496, 102.995],
  ["M9", 536.496, 104.995],
  ["M9", 536.496, 106.995],
  ["M9", 536.496, 108.995],
  ["M9", 536.496, 110.995],
  ["M9", 536.496, 112.995],
  ["M9", 536.496, 114.995],
  ["M9", 584.496, 2.995],
  ["M9", 584.496, 4.995],
  ["M9", 584.496, 6.995],
  ["M9", 584.496, 8.995],
  ["M9", 584.496, 10.995],
  ["M9", 584.496, 12.995],
  ["M9", 584.496, 14.995],
  ["M9", 584.496, 16.995],
  ["M9", 584.496, 18.995],
  ["M9", 584.496, 50.995],
  ["M9", 584.496, 52.995],
  ["M9", 584.496, 54.995],
  ["M9", 584.496, 56.995],
  ["M9", 584.496, 58.995],
  ["M9", 584.496, 60.995],
  ["M9", 584.496, 62.995],
  ["M9", 584.496, 64.995],
  ["M9", 584.496, 66.995],
  ["M9", 584.496, 98.995],
  ["M9", 584.496, 100.995],
  ["M9", 584.496, 102.995],
  ["M9", 584.496, 104.995],
  ["M9", 584.496, 106.995],
  ["M9", 584.496, 108.995],
  ["M9", 584.496, 110.995],
  ["M9", 584.496, 112.995],
  ["M9", 584.496, 114.995],
]
sources.VSS = [
  ["M9", 5.296, 2.995],
  ["M9", 5.296, 4.995],
  ["M9", 5.296, 6.995],
  ["M9", 5.296, 8.995],
  ["M9", 5.296, 10.995],
  ["M9", 5.296, 12.995],
  ["M9", 5.296, 14.995],
  ["M9", 5.296, 16.995],
  ["M9", 5.296, 18.995],
  ["M9", 5.296, 50.995],
  ["M9", 5.296, 52.995],
  ["M9", 5.296, 54.995],
  ["M9", 5.296, 56.995],
  ["M9", 5.296, 58.995],
  ["M9", 5.296, 60.995],
  ["M9", 5.296, 62.995],
  ["M9", 5.296, 64.995],
  ["M9", 5.296, 66.995],
  ["M9", 5.296, 98.995],
  ["M9", 5.296, 100.995],
  ["M9", 5.296, 102.995],
  ["M9", 5.296, 104.995],
  ["M9", 5.296, 106.995],
  ["M9", 5.296, 108.995],
  ["M9", 5.296, 110.995],
  ["M9", 5.296, 112.995],
  ["M9", 5.296, 114.995],
  ["M9", 53.296, 2.995],
  ["M9", 53.296, 4.995],
  ["M9", 53.296, 6.995],
  ["M9", 53.296, 8.995],
  ["M9", 53.296, 10.995],
  ["M9", 53.296, 12.995],
  ["M9", 53.296, 14.995],
  ["M9", 53.296, 16.995],
  ["M9", 53.296, 18.995],
  ["M9", 53.296, 50.995],
  ["M9", 53.296, 52.995],
  ["M9", 53.296, 54.995],
  ["M9", 53.296, 56.995],
  ["M9", 53.296, 58.995],
  ["M9", 53.296, 60.995],
  ["M9", 53.296, 62.995],
  ["M9", 53.296, 64.995],
  ["M9", 53.296, 66.995],
  ["M9", 53.296, 98.995],
  ["M9", 53.296, 100.995],
  ["M9", 53.296, 102.995],
  ["M9", 53.296, 104.995],
  ["M9", 53.296, 106.995],
  ["M9", 53.296, 108.995],
  ["M9", 53.296, 110.995],
  ["M9", 53.296, 112.995],
  ["M9", 53.296, 114.995],
  ["M9", 101.296, 2.995],
  ["M9", 101.296, 4.995],
  ["M9", 101.296, 6.995],
  ["M9", 101.296, 8.995],
  ["M9", 101.296, 10.995],
  ["M9", 101.296, 12.995],
  ["M9", 101.296, 14.995],
  ["M9", 101.296, 16.995],
  ["M9", 101.296, 18.995],
  ["M9", 101.296, 50.995],
  ["M9", 101.296, 52.995],
  ["M9", 101.296, 54.995],
  ["M9", 101.296, 56.995],
  ["M9", 101.296, 58.995],
  ["M9", 101.296, 60.995],
  ["M9", 101.296, 62.995],
  ["M9", 101.296, 64.995],
  ["M9", 101.296, 66.995],
  ["M9", 101.296, 98.995],
  ["M9", 101.296, 100.995],
  ["M9", 101.296, 102.995],
  ["M9", 101.296, 104.995],
  ["M9", 101.296, 106.995],
  ["M9", 101.296, 108.995],
  ["M9", 101.296, 110.995],
  ["M9", 101.296, 112.995],
  ["M9", 101.296, 114.995],
  ["M9", 149.296, 2.995],
  ["M9", 149.296, 4.995],
  ["M9", 149.296, 6.995],
  ["M9", 149.296, 8.995],
  ["M9", 149.296, 10.995],
  ["M9", 149.296, 12.995],
  ["M9", 149.296, 14.995],
  ["M9", 149.296, 16.995],
  ["M9", 149.296, 18.995],
  ["M9", 149.296, 50.995],
  ["M9", 149.296, 52.995],
  ["M9", 149.296, 54.995],
  ["M9", 149.296, 56.995],
  ["M9", 149.296, 58.995],
  ["M9", 149.296, 60.995],
  ["M9", 149.296, 62.995],
  ["M9", 149.296, 64.995],
  ["M9", 149.296, 66.995],
  ["M9", 149.296, 98.995],
  ["M9", 149.296, 100.995],
  ["M9", 149.296, 102.995],
  ["M9", 149.296, 104.995],
  ["M9", 149.296, 106.995],
  ["M9", 149.296, 108.995],
  ["M9", 149.296, 110.995],
  ["M9", 149.296, 112.995],
  ["M9", 149.296, 114.995],
  ["M9", 197.296, 2.995],
  ["M9", 197.296, 4.995],
  ["M9", 197.296, 6.995],
  ["M9", 197.296, 8.995],
  ["M9", 197.296, 10.995],
  ["M9", 197.296, 12.995],
  ["M9", 197.296, 14.995],
  ["M9", 197.296, 16.995],
  ["M9", 197.296, 18.995],
  ["M9", 197.296, 50.995],
  ["M9", 197.296, 52.995],
  ["M9", 197.296, 54.995],
  ["M9", 197.296, 56.995],
  ["M9", 197.296, 58.995],
  ["M9", 197.296, 60.995],
  ["M9", 197.296, 62.995],
  ["M9", 197.296, 64.995],
  ["M9", 197.296, 66.995],
  ["M9", 197.296, 98.995],
  ["M9", 197.296, 100.995],
  ["M9", 197.296, 102.995],
  ["M9", 197.296, 104.995],
  ["M9", 197.296, 106.995],
  ["M9", 197.296, 108.995],
  ["M9", 197.296, 110.995],
  ["M9", 197.296, 112.995],
  ["M9", 197.296, 114.995],
  ["M9", 245.296, 2.995],
  ["M9", 245.296, 4.995],
  ["M9", 245.296, 6.995],
  ["M9", 245.296, 8.995],
  ["M9", 245.296, 10.995],
  ["M9", 245.296, 12.995],
  ["M9", 245.296, 14.995],
  ["M9", 245.296, 16.995],
  ["M9", 245.296, 18.995],
  ["M9", 245.296, 50.995],
  ["M9", 245.296, 52.995],
  ["M9", 245.296, 54.995],
  ["M9", 245.296, 56.995],
  ["M9", 245.296, 58.995],
  ["M9", 245.296, 60.995],
  ["M9", 245.296, 62.995],
  ["M9", 245.296, 64.995],
  ["M9", 245.296, 66.995],
  ["M9", 245.296, 98.995],
  ["M9", 245.296, 100.995],
  ["M9", 245.296, 102.995],
  ["M9", 245.296, 104.995],
  ["M9", 245.296, 106.995],
  ["M9", 245.296, 108.995],
  ["M9", 245.296, 110.995],
  ["M9", 245.296, 112.995],
  ["M9", 245.296, 114.995],
  ["M9", 293.296, 2.995],
  ["M9", 293.296, 4.995],
  ["M9", 293.296, 6.995],
  ["M9", 293.296, 8.995],
  ["M9", 293.296, 10.995],
  ["M9", 293.296, 12.995],
  ["M9", 293.296, 14.995],
  ["M9", 293.296, 16.995],
  ["M9", 293.296, 18.995],
  ["M9", 293.296, 50.995],
  ["M9", 293.296, 52.995],
  ["M9", 293.296, 54.995],
  ["M9", 293.296, 56.995],
  ["M9", 293.296, 58.995],
  ["M9", 293.296, 60.995],
  ["M9", 293.296, 62.995],
  ["M9", 293.296, 64.995],
  ["M9", 293.296, 66.995],
  ["M9", 293.296, 98.995],
  ["M9", 293.296, 100.995],
  ["M9", 293.296, 102.995],
  ["M9", 293.296, 104.995],
  ["M9", 293.296, 106.995],
  ["M9", 293.296, 108.995],
  ["M9", 293.296, 110.995],
  ["M9", 293.296, 112.995],
  ["M9", 293.296, 114.995],
  ["M9", 341.296, 2.995],
  ["M9", 341.296, 4.995],
  ["M9", 341.296, 6.995],
  ["M9", 341.296, 8.995],
  ["M9", 341.296, 10.995],
  ["M9", 341.296, 12.995],
  ["M9", 341.296, 14.995],
  ["M9", 341.296, 16.995],
  ["M9", 341.296, 18.995],
  ["M9", 341.296, 50.995],
  ["M9", 341.296, 52.995],
  ["M9", 341.296, 54.995],
  ["M9", 341.296, 56.995],
  ["M9", 341.296, 58.995],
  ["M9", 341.296, 60.995],
  ["M9", 341.296, 62.995],
  ["M9", 341.296, 64.995],
  ["M9", 341.296, 66.995],
  ["M9", 341.296, 98.995],
  ["M9", 341.296, 100.995],
  ["M9", 341.296, 102.995],
  ["M9", 341.296, 104.995],
  ["M9", 341.296, 106.995],
  ["M9", 341.296, 108.995],
  ["M9", 341.296, 110.995],
  ["M9", 341.296, 112.995],
  ["M9", 341.296, 114.995],
  ["M9", 389.296, 2.995],
  ["M9", 389.296, 4.995],
  ["M9", 389.296, 6.995],
  ["M9", 389.296, 8.995],
  ["M9", 389.296, 10.995],
  ["M9", 389.296, 12.995],
  ["M9", 389.296, 14.995],
  ["M9", 389.296, 16.995],
  ["M9", 389.296, 18.995],
  ["M9", 389.296, 50.995],
  ["M9", 389.296, 52.995],
  ["M9", 389.296, 54.995],
  ["M9", 389.296, 56.995],
  ["M9", 389.296, 58.995],
  ["M9", 389.296, 60.995],
  ["M9", 389.296, 62.995],
  ["M9", 389.296, 64.995],
  ["M9", 389.296, 66.995],
  ["M9", 389.296, 98.995],
  ["M9", 389.296, 100.995],
  ["M9", 389.296, 102.995],
  ["M9", 389.296, 104.995],
  ["M9", 389.296, 106.995],
  ["M9", 389.296, 108.995],
  ["M9", 389.296, 110.995],
  ["M9", 389.296, 112.995],
  ["M9", 389.296, 114.995],
  ["M9", 437.296, 2.995],
  ["M9", 437.296, 4.995],
  ["M9", 437.296, 6.995],
  ["M9", 437.296, 8.995],
  ["M9", 437.296, 10.995],
  ["M9", 437.296, 12.995],
  ["M9", 437.296, 14.995],
  ["M9", 437.296, 16.995],
  ["M9", 437.296, 18.995],
  ["M9", 437.296, 50.995],
  ["M9", 437.296, 52.995],
  ["M9", 437.296, 54.995],
  ["M9", 437.296, 56.995],
  ["M9", 437.296, 58.995],
  ["M9", 437.296, 60.995],
  ["M9", 437.296, 62.995],
  ["M9", 437.296, 64.995],
  ["M9", 437.296, 66.995],
  ["M9", 437.296, 98.995],
  ["M9", 437.296, 100.995],
  ["M9", 437.296, 102.995],
  ["M9", 437.296, 104.995],
  ["M9", 437.296, 106.995],
  ["M9", 437.296, 108.995],
  ["M9", 437.296, 110.995],
  ["M9", 437.296, 112.995],
  ["M9", 437.296, 114.995],
  ["M9", 485.296, 2.995],
  ["M9", 485.296, 4.995],
  ["M9", 485.296, 6.995],
  ["M9", 485.296, 8.995],
  ["M9", 485.296, 10.995],
  ["M9", 485.296, 12.995],
  ["M9", 485.296, 14.995],
  ["M9", 485.296, 16.995],
  ["M9", 485.296, 18.995],
  ["M9", 485.296, 50.995],
  ["M9", 485.296, 52.995],
  ["M9", 485.296, 54.995],
  ["M9", 485.296, 56.995],
  ["M9", 485.296, 58.995],
  ["M9", 485.296, 60.995],
  ["M9", 485.296, 62.995],
  ["M9", 485.296, 64.995],
  ["M9", 485.296, 66.995],
  ["M9", 485.296, 98.995],
  ["M9", 485.296, 100.995],
  ["M9", 485.296, 102.995],
  ["M9", 485.296, 104.995],
  ["M9", 485.296, 106.995],
  ["M9", 485.296, 108.995],
  ["M9", 485.296, 110.995],
  ["M9", 485.296, 112.995],
  ["M9", 485.296, 114.995],
  ["M9", 533.296, 2.995],
  ["M9", 533.296, 4.995],
  ["M9", 533.296, 6.995],
  ["M9", 533.296, 8.995],
  ["M9", 533.296, 10.995],
  ["M9", 533.296, 12.995],
  ["M9", 533.296, 14.995],
  ["M9", 533.296, 16.995],
  ["M9", 533.296, 18.995],
  ["M9", 533.296, 50.995],
  ["M9", 533.296, 52.995],
  ["M9", 533.296, 54.995],
  ["M9", 533.296, 56.995],
  ["M9", 533.296, 58.995],
  ["M9", 533.296, 60.995],
  ["M9", 533.296, 62.995],
  ["M9", 533.296, 64.995],
  ["M9", 533.296, 66.995],
  ["M9", 533.296, 98.995],
  ["M9", 533.296, 100.995],
  ["M9", 533.296, 102.995],
  ["M9", 533.296, 104.995],
  ["M9", 533.296, 106.995],
  ["M9", 533.296, 108.995],
  ["M9", 533.296, 110.995],
  ["M9", 533.296, 112.995],
  ["M9", 533.296, 114.995],
  ["M9", 581.296, 2.995],
  ["M9", 581.296, 4.995],
  ["M9", 581.296, 6.995],
  ["M9", 581.296, 8.995],
  ["M9", 581.296, 10.995],
  ["M9", 581.296, 12.995],
  ["M9", 581.296, 14.995],
  ["M9", 581.296, 16.995],
  ["M9", 581.296, 18.995],
  ["M9", 581.296, 50.995],
  ["M9", 581.296, 52.995],
  ["M9", 581.296, 54.995],
  ["M9", 581.296, 56.995],
  ["M9", 581.296, 58.995],
  ["M9", 581.296, 60.995],
  ["M9", 581.296, 62.995],
  ["M9", 581.296, 64.995],
  ["M9", 581.296, 66.995],
  ["M9", 581.296, 98.995],
  ["M9", 581.296, 100.995],
  ["M9", 581.296, 102.995],
  ["M9", 581.296, 104.995],
  ["M9", 581.296, 106.995],
  ["M9", 581.296, 108.995],
  ["M9", 581.296, 110.995],
  ["M9", 581.296, 112.995],
  ["M9", 581.296, 114.995],
]
# End of feed points
# Planted faults of the design review
[[fault]]
patch = "tests/faults/dr5_core_reset_unseen.patch"
fails = "bench:run/test=reset_core,seed=6"

[[fault]]
patch = "tests/faults/dr15_reset_edge_request.patch"
fails = "bench:run/test=config,seed=8"

[[fault]]
patch = "tests/faults/id_1_2.patch"
fails = "bench:run/test=config,seed=8"

[[fault]]
patch = "tests/faults/dr21_apb_rules_reset.patch"
fails = "bench:run/test=directed,seed=12"

# The block cannot tell a held strobe from a new one, so the message model checks the rule
[[fault]]
patch = "tests/faults/dr18_stale_commands.patch"
command = "make model-messages || { grep 'failed' build/model/wdb_messages.log; exit 1; }"
says = 'invariant "half line has one burst out" failed'
