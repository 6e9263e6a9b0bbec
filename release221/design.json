{
 "top": "fleurance",
 "files": [
  "build/v2.2.1-160/rtl/reset_sync.v",
  "build/v2.2.1-160/rtl/clock_gate.v",
  "build/v2.2.1-160/rtl/sram_256x64.v",
  "build/v2.2.1-160/rtl/error_counter.v",
  "build/v2.2.1-160/rtl/channel_encoder.v",
  "build/v2.2.1-160/rtl/desc_intake.v",
  "build/v2.2.1-160/rtl/cfg_regs.v",
  "build/v2.2.1-160/rtl/cell_sequencer.v",
  "build/v2.2.1-160/rtl/channel_table.v",
  "build/v2.2.1-160/rtl/symbol_mapper.v",
  "build/v2.2.1-160/rtl/accumulator_array.v",
  "build/v2.2.1-160/rtl/slot_writer.v",
  "build/v2.2.1-160/rtl/slot_bank.v",
  "build/v2.2.1-160/rtl/chip_drain.v",
  "build/v2.2.1-160/rtl/mbist.v",
  "build/v2.2.1-160/rtl/fleurance.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 6.25,
   "target_ns": 6.25
  },
  {
   "port": "cfg_clk",
   "period_ns": 12.5,
   "target_ns": 12.5
  }
 ],
 "reset": {
  "port": "rst_core_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_cfg_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "fleurance_tb",
  "files": [
   "build/v2.2.1-160/model/fleurance_model_pkg.sv",
   "build/v2.2.1-160/tb/fleurance_bench_pkg.sv",
   "build/v2.2.1-160/tb/fleurance_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=smoke",
   "+test=registers",
   "+test=errors",
   "+test=latency",
   "+test=stop",
   "+test=traffic +seed=1",
   "+test=traffic +seed=2",
   "+test=reset_core +seed=3",
   "+test=reset_cfg +seed=4",
   "+test=reset_both +seed=5",
   "+test=workload",
   "+test=mbist +sram_faults"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "build/v2.2.1-160/model/fleurance_model_pkg.sv",
 "macros": [
  "RM_IHPSG13_1P_256x64_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "build/v2.2.1-160/constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": null,
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
