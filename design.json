{
 "top": "leveret",
 "files": [
  "rtl/arith_decoder.sv",
  "rtl/bit_fetch.sv",
  "rtl/cabac_lane.sv",
  "rtl/clock_gate.sv",
  "rtl/init_table.sv",
  "rtl/leveret.sv",
  "rtl/report_packetizer.sv",
  "rtl/reset_sync.sv",
  "rtl/rule_checker.sv",
  "rtl/seq_ctx_init.sv",
  "rtl/seq_intra_mode.sv",
  "rtl/seq_line_store.sv",
  "rtl/sram_1p_256x32.sv",
  "rtl/sram_1p_512x64.sv",
  "rtl/sram_2p_256x16.sv",
  "rtl/sram_2p_512x32.sv",
  "rtl/stats_writer.sv",
  "rtl/stc_timebase.sv",
  "rtl/stream_intake.sv",
  "rtl/sync_2ff.sv",
  "rtl/syntax_sequencer.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 8.695,
   "target_ns": 8.695
  },
  {
   "port": "clk_stc",
   "period_ns": 37.037,
   "target_ns": 37.037
  }
 ],
 "reset": {
  "port": "rst_core_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "leveret_tb",
  "files": [
   "tb/leveret_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "defines": [
   "FUNCTIONAL"
  ],
  "seconds": 34,
  "plusargs": [
   "+test=workload +seed=1",
   "+test=violations +seed=2",
   "+test=config +seed=3",
   "+test=lane_full +seed=4",
   "+test=output_limit +seed=5",
   "+test=limits +seed=6",
   "+test=backpressure +seed=7",
   "+test=stalls +seed=8",
   "+test=core_reset +seed=9",
   "+test=stc_reset +seed=10",
   "+test=both_resets +seed=11",
   "+test=regress +seed=14"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/leveret_model.py",
 "macros": [
  "RM_IHPSG13_2P_512x32_c2_bm_bist",
  "RM_IHPSG13_2P_256x16_c2_bm_bist",
  "RM_IHPSG13_1P_512x64_c2_bm_bist",
  "RM_IHPSG13_1P_256x32_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/settings.tcl",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_cycles_per_regular_bin_x1000",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
