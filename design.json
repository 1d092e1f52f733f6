{
 "top": "elbaite_rbs",
 "files": [
  "rtl/rbs_sync_cell.sv",
  "rtl/rbs_reset_sync.sv",
  "rtl/rbs_clock_gate.sv",
  "rtl/rbs_clock_mux.sv",
  "rtl/rbs_clock_controller.sv",
  "rtl/rbs_gray_fifo.sv",
  "rtl/rbs_ram_regfile_128x64.sv",
  "rtl/rbs_ram_regfile_64x64.sv",
  "rtl/rbs_ram_256x128.sv",
  "rtl/rbs_ram_256x64.sv",
  "rtl/rbs_event_count.sv",
  "rtl/rbs_event_total.sv",
  "rtl/rbs_config.sv",
  "rtl/rbs_config_copy.sv",
  "rtl/rbs_link_leader.sv",
  "rtl/rbs_link_follower.sv",
  "rtl/rbs_byte_rotator.sv",
  "rtl/rbs_command_queue.sv",
  "rtl/rbs_completion_orderer.sv",
  "rtl/rbs_descriptor_cache.sv",
  "rtl/rbs_epoch_unit.sv",
  "rtl/rbs_ingress.sv",
  "rtl/rbs_offset_stage.sv",
  "rtl/rbs_passthrough.sv",
  "rtl/rbs_pcie_path.sv",
  "rtl/rbs_pipe_stage.sv",
  "rtl/rbs_queue_state.sv",
  "rtl/rbs_record_builder.sv",
  "rtl/rbs_rx_path.sv",
  "rtl/rbs_splitter.sv",
  "rtl/rbs_staging_buffer.sv",
  "rtl/rbs_staging_writer.sv",
  "rtl/rbs_write_issuer.sv",
  "rtl/elbaite_rbs.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_rx",
   "period_ns": 0.833,
   "target_ns": 0.833
  },
  {
   "port": "clk_pcie",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "clk_cfg",
   "period_ns": 1.666,
   "target_ns": 1.666
  },
  {
   "port": "scan_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_rx_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_pcie_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rst_cfg_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "elbaite_rbs_tb",
  "files": [
   "model/rbs_model_pkg.sv",
   "tb/rbs_bench_pkg.sv",
   "tb/exception_checks.sv",
   "tb/elbaite_rbs_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=latency",
   "+test=reset_rx +epoch=3",
   "+test=reset_pcie",
   "+test=reset_cfg",
   "+test=starvation",
   "+test=paused_gpu",
   "+test=flush",
   "+test=buffer_end",
   "+test=random +seed=1",
   "+test=random +seed=2",
   "+test=capture"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "model/rbs_model_pkg.sv",
 "macros": [
  "fakeregfile_128x64",
  "fakeregfile_64x64",
  "fakeram_256x128",
  "fakeram_256x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_rx_gbps",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}