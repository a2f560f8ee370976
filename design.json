{
  "top": "msap_chip",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_bank_ram.sv",
    "rtl/delay_table_ram.sv",
    "rtl/pkt_rx.sv",
    "rtl/cfg_decoder.sv",
    "rtl/cf_frontend.sv",
    "rtl/ring_writer.sv",
    "rtl/node_seq.sv",
    "rtl/stack_lane.sv",
    "rtl/read_xbar.sv",
    "rtl/max_tracker.sv",
    "rtl/event_pkt.sv",
    "rtl/msap_core.sv",
    "rtl/msap_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 11.364,
      "target_ns": 11.364
    },
    {
      "port": "clk_brd",
      "period_ns": 22.727,
      "target_ns": 22.727
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "msap_tb",
    "files": [
      "tb/msap_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=handshake",
      "+test=snapshot",
      "+test=reload",
      "+test=malformed",
      "+test=overrun",
      "+test=arith",
      "+test=reset_output",
      "+test=reset_input",
      "+test=stack",
      "+test=counters",
      "+test=tracker"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/msap_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_2048x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sweep_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
