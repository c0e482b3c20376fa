{
 "top": "opuwo_wdb",
 "files": [
  "build/eco/src/rtl/wdb_pkg.sv",
  "build/eco/src/rtl/wdb_sync2.sv",
  "build/eco/src/rtl/wdb_reset_sync.sv",
  "build/eco/src/rtl/wdb_clock_gate.sv",
  "build/eco/src/rtl/wdb_sram.sv",
  "build/eco/src/rtl/wdb_crc8.sv",
  "build/eco/src/rtl/wdb_enc11b7s.sv",
  "build/eco/src/rtl/wdb_line_store.sv",
  "build/eco/src/rtl/wdb_burst_pipe.sv",
  "build/eco/src/rtl/wdb_feedthrough.sv",
  "build/eco/src/rtl/wdb_age_rank.sv",
  "build/eco/src/rtl/wdb_sent_queue.sv",
  "build/eco/src/rtl/wdb_line_dir.sv",
  "build/eco/src/rtl/wdb_drain_sched.sv",
  "build/eco/src/rtl/wdb_chan.sv",
  "build/eco/src/rtl/wdb_ingress_port.sv",
  "build/eco/src/rtl/wdb_crossbar.sv",
  "build/eco/src/rtl/wdb_apb_regs.sv",
  "build/eco/src/rtl/wdb_core_cfg.sv",
  "build/eco/src/rtl/opuwo_wdb.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "apb_pclk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "apb_presetn",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "wdb_tb",
  "files": [
   "build/eco/src/tb/wdb_sram_trace_pkg.sv",
   "build/eco/src/tb/wdb_tb_pkg.sv",
   "build/eco/src/tb/wdb_bench_pkg.sv",
   "build/eco/src/tb/wdb_tb.sv"
  ],
  "inc": [],
  "data": [
   "build/eco/src/tests/cases/burst_vectors.txt",
   "build/eco/src/tests/cases/channel_trace.txt"
  ],
  "seconds": 20,
  "plusargs": [
   "+test=workload",
   "+test=random +seed=1",
   "+test=random +seed=2",
   "+test=launch_errors +seed=3",
   "+test=backpressure +seed=4",
   "+test=replay +seed=5",
   "+test=reset_core +seed=6",
   "+test=reset_apb +seed=7",
   "+test=config +seed=8",
   "+test=deep +seed=9",
   "+test=counters +seed=10"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/specification.rst",
 "model": "build/eco/src/model/wdb_model.py",
 "macros": [
  "fakeregfile_64x64",
  "wdb_chan"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/flow.mk",
  "sdc": [
   "constraints/opuwo_wdb.func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
