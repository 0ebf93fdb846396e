{
  "top": "bbf",
  "files": [
    "rtl/bbf_sync2.sv",
    "rtl/bbf_reset_sync.sv",
    "rtl/bbf_clock_gate.sv",
    "rtl/bbf_sram_2p.sv",
    "rtl/bbf_history.sv",
    "rtl/bbf_detector.sv",
    "rtl/bbf_rescaler.sv",
    "rtl/bbf_csa_tree.sv",
    "rtl/bbf_booth_rows.sv",
    "rtl/bbf_fir.sv",
    "rtl/bbf_gain_clamp.sv",
    "rtl/bbf_slot_update.sv",
    "rtl/bbf_coefficients.sv",
    "rtl/bbf_lane.sv",
    "rtl/bbf_sequencer.sv",
    "rtl/bbf_regbank.sv",
    "rtl/bbf_ahb_bridge.sv",
    "rtl/bbf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.525,
      "target_ns": 8.525
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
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
      "sync": false
    }
  ],
  "bench": {
    "top": "bbf_tb",
    "files": [
      "tb/bbf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=inject",
      "+test=gains +hclk_locked",
      "+test=commit",
      "+test=resync",
      "+test=events",
      "+test=bus",
      "+test=hreset",
      "+test=corereset"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/bbf_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/bbf_func.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
