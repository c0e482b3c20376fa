{
 "top": "wdb_chan",
 "files": [
  "rtl/wdb_pkg.sv",
  "rtl/wdb_sync2.sv",
  "rtl/wdb_reset_sync.sv",
  "rtl/wdb_clock_gate.sv",
  "rtl/wdb_sram.sv",
  "rtl/wdb_crc8.sv",
  "rtl/wdb_enc11b7s.sv",
  "rtl/wdb_line_store.sv",
  "rtl/wdb_burst_pipe.sv",
  "rtl/wdb_feedthrough.sv",
  "rtl/wdb_age_rank.sv",
  "rtl/wdb_sent_queue.sv",
  "rtl/wdb_line_dir.sv",
  "rtl/wdb_drain_sched.sv",
  "rtl/wdb_chan.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "wdb_tb",
  "files": [
   "rtl/wdb_ingress_port.sv",
   "rtl/wdb_crossbar.sv",
   "rtl/wdb_apb_regs.sv",
   "rtl/wdb_core_cfg.sv",
   "rtl/opuwo_wdb.sv",
   "tb/wdb_sram_trace_pkg.sv",
   "tb/wdb_tb_pkg.sv",
   "tb/wdb_bench_pkg.sv",
   "tb/wdb_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases/burst_vectors.txt",
   "tests/cases/channel_trace.txt"
  ],
  "seconds": 20,
  "instance": "dut.u_chan1",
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
   "+test=counters +seed=10",
   "+test=directed +seed=12"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/specification.rst",
 "model": "model/wdb_model.py",
 "macros": [
  "fakeregfile_64x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/flow.mk",
  "sdc": [
   "constraints/wdb_chan.func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
