{
 "top": "ittiri_cfr",
 "files": [
  "rtl/cfr_pkg.sv",
  "rtl/cfr_address_generator.sv",
  "rtl/cfr_ahb_slave.sv",
  "rtl/cfr_butterfly.sv",
  "rtl/cfr_butterfly_engine.sv",
  "rtl/cfr_clip_status.sv",
  "rtl/cfr_clipper.sv",
  "rtl/cfr_clock_gate.sv",
  "rtl/cfr_constraint.sv",
  "rtl/cfr_frequency_counter.sv",
  "rtl/cfr_input_stage.sv",
  "rtl/cfr_magnitude_limit.sv",
  "rtl/cfr_map_checker.sv",
  "rtl/cfr_output_reorder.sv",
  "rtl/cfr_pass_sequencer.sv",
  "rtl/cfr_qam_mapper.sv",
  "rtl/cfr_registers.sv",
  "rtl/cfr_reset_sync.sv",
  "rtl/cfr_rsqrt_table.sv",
  "rtl/cfr_segment_setup.sv",
  "rtl/cfr_sram_256x32.sv",
  "rtl/cfr_sram_256x64.sv",
  "rtl/cfr_sync.sv",
  "rtl/cfr_tie_cell.sv",
  "rtl/cfr_twiddle_generator.sv",
  "rtl/cfr_twiddle_multiply.sv",
  "rtl/cfr_word_counter.sv",
  "rtl/ittiri_cfr.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.9434,
   "target_ns": 0.9434
  },
  {
   "port": "hclk",
   "period_ns": 2.5,
   "target_ns": 2.5
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "hresetn",
   "active": "low",
   "sync": true
  }
 ],
 "bench": {
  "top": "ittiri_cfr_tb",
  "files": [
   "tb/models/ICGx1_ASAP7_75t_R.sv",
   "tb/cfr_tb_pkg.sv",
   "tb/cfr_tb_ahb_master.sv",
   "tb/cfr_tb_symbol_source.sv",
   "tb/cfr_tb_sample_sink.sv",
   "tb/ittiri_cfr_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 12,
  "plusargs": [
   "+test=workload",
   "+test=paced",
   "+test=backpressure +seed=3",
   "+test=backpressure +seed=11 +case=extremes",
   "+test=allocations",
   "+test=swap",
   "+test=framing",
   "+test=threshold",
   "+test=core_reset +seed=5",
   "+test=ahb_reset",
   "+test=both_resets +seed=7",
   "+test=errors"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/cfr_model.py",
 "macros": [
  "fakeram_256x64",
  "fakeram7_256x32"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_symbol_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}