{
  "top": "wvac_slice",
  "files": [
    "build/eco/src/rtl/wvac_slice.v",
    "build/eco/src/rtl/wvac_lane_mask.v",
    "build/eco/src/rtl/wvac_merge_tree.v",
    "build/eco/src/rtl/wvac_merge_level.v",
    "build/eco/src/rtl/wvac_merge_match.v",
    "build/eco/src/rtl/wvac_word_compare.v",
    "build/eco/src/rtl/wvac_crossbar.v",
    "build/eco/src/rtl/wvac_bank.v",
    "build/eco/src/rtl/wvac_ram.v",
    "build/eco/src/rtl/wvac_clock_gate.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.889, "target_ns": 0.889}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "wvac_tb",
    "files": [
      "build/eco/src/rtl/wvac.v",
      "build/eco/src/rtl/wvac_input_station.v",
      "build/eco/src/rtl/wvac_bank_count.v",
      "build/eco/src/rtl/wvac_spine_station.v",
      "build/eco/src/rtl/wvac_return_station.v",
      "build/eco/src/rtl/wvac_flush_engine.v",
      "build/eco/src/rtl/wvac_drain_fifo.v",
      "build/eco/src/rtl/wvac_counters.v",
      "build/eco/src/rtl/wvac_apb_regs.v",
      "build/eco/src/rtl/wvac_reset_sync.v",
      "build/eco/src/rtl/wvac_sync.v",
      "build/eco/src/tb/wvac_tb.sv"
    ],
    "inc": [],
    "data": ["build/eco/src/tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 5,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=random_conflicts",
      "+test=model_cases +cases=build/eco/src/tests/cases",
      "+test=marker_parity",
      "+test=forward_idle",
      "+test=backpressure",
      "+test=core_reset_traffic",
      "+test=core_reset_drain",
      "+test=apb_reset",
      "+test=first_cycle",
      "+test=registers",
      "+test=short_tiles"
    ]
  },
  "spec": ["doc/plan.rst", "doc/interface.rst"],
  "model": "build/eco/src/model/wvac_model.py",
  "macros": ["fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/wvac_slice/setup.tcl", "sdc": ["constraints/wvac_slice.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
