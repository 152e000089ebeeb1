{
  "top": "keighley_trc",
  "files": [
    "rtl/trc_reset_sync.v",
    "rtl/trc_clock_gate.v",
    "rtl/trc_sram.v",
    "rtl/trc_capture.v",
    "rtl/trc_comparator.v",
    "rtl/trc_event_counter.v",
    "rtl/trc_sequencer.v",
    "rtl/trc_encoder.v",
    "rtl/trc_packer.v",
    "rtl/trc_buffer.v",
    "rtl/trc_axi_slave.v",
    "rtl/trc_regs.v",
    "rtl/keighley_trc.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 12.5, "target_ns": 12.5},
    {"port": "clk_cfg", "period_ns": 25.0, "target_ns": 25.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_cfg_n", "active": "low", "sync": false}],
  "bench": {
    "top": "keighley_trc_tb",
    "files": ["model/trc_model.sv", "tb/keighley_trc_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=halts +seed=2",
      "+test=stop_full +seed=3",
      "+test=ring_stop +seed=4",
      "+test=readback +seed=5",
      "+test=settings +seed=6",
      "+test=events +seed=7",
      "+test=resets +seed=8",
      "+test=reset_sweep +seed=9",
      "+test=steady_loop +seed=10",
      "+test=axi +seed=11",
      "+test=records +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/trc_model.sv",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/keighley_trc.sdc"]},
  "goal": {"figure": "bench_records_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
