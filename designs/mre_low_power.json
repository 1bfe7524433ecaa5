{
  "generated": "by scripts/revb_design.py from design.json, flow/grade_standard.tcl and the patched copy in build/mre_low_power; do not edit",
  "top": "mre",
  "files": [
    "build/mre_low_power/rtl/mre.v",
    "build/mre_low_power/rtl/mre_bist.v",
    "build/mre_low_power/rtl/mre_capture.v",
    "build/mre_low_power/rtl/mre_clock_gate.v",
    "build/mre_low_power/rtl/mre_clock_mux.v",
    "build/mre_low_power/rtl/mre_clocks.v",
    "build/mre_low_power/rtl/mre_correct.v",
    "build/mre_low_power/rtl/mre_divider.v",
    "build/mre_low_power/rtl/mre_erasure_count.v",
    "build/mre_low_power/rtl/mre_estimator.v",
    "build/mre_low_power/rtl/mre_median.v",
    "build/mre_low_power/rtl/mre_merge_lane.v",
    "build/mre_low_power/rtl/mre_out_fifo.v",
    "build/mre_low_power/rtl/mre_read_slice.v",
    "build/mre_low_power/rtl/mre_regs.v",
    "build/mre_low_power/rtl/mre_reset_sync.v",
    "build/mre_low_power/rtl/mre_sequencer.v",
    "build/mre_low_power/rtl/mre_sram_param.v",
    "build/mre_low_power/rtl/mre_sram_sample.v",
    "build/mre_low_power/rtl/mre_sync.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "clk_cfg",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "clk_scan0",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "clk_scan1",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "clk_scan2",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "clk_scan3",
      "period_ns": 8.0,
      "target_ns": 8.0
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
    "top": "mre_tb",
    "files": [
      "tb/macros/fakeram7_2048x39.v",
      "tb/macros/fakeram7_256x32.v",
      "tb/cells/AO22x2_ASAP7_75t_L.v",
      "tb/cells/ICGx1_ASAP7_75t_L.v",
      "tb/cells/INVx1_ASAP7_75t_L.v",
      "build/mre_low_power/tb/mre_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=n1",
      "+test=n2",
      "+test=flat",
      "+test=upset +sram_upset=100",
      "+test=registers",
      "+test=collisions",
      "+test=bist",
      "+test=resets",
      "+test=handshake",
      "+test=shift"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/mre_model.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/mre_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sector_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
