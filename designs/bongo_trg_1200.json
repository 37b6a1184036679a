{
  "top": "bongo_trg",
  "files": [
    "rtl/trg_pkg.sv",
    "rtl/trg_sync.sv",
    "rtl/trg_reset_sync.sv",
    "rtl/trg_clock_gate.sv",
    "rtl/lane_decode.sv",
    "rtl/lane_align.sv",
    "rtl/lane_os_strip.sv",
    "rtl/lane_descramble.sv",
    "rtl/lane_eb.sv",
    "rtl/lane_accum.sv",
    "rtl/lane_cfg.sv",
    "rtl/ring_node.sv",
    "rtl/trg_lane.sv",
    "rtl/trg_bank.sv",
    "rtl/fec_locate.sv",
    "rtl/crc_check.sv",
    "rtl/flit_ctrl.sv",
    "rtl/tlp_extract.sv",
    "rtl/trig_match.sv",
    "rtl/trig_seq.sv",
    "rtl/trig_cfg.sv",
    "rtl/bongo_trg.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    },
    {
      "port": "lane0_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lane1_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lane2_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lane3_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lane4_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lane5_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lane6_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lane7_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lane0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane3_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane4_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane5_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane6_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane7_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bongo_trg_tb",
    "files": [
      "tb/bongo_trg_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=tests/cases/grade_1200",
      "+test=peak +cases=tests/cases/grade_1200",
      "+test=fec_crc",
      "+test=reset_lane +cases=tests/cases/grade_1200",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=lane_loss",
      "+test=pattern_rewrite +cases=tests/cases/grade_1200",
      "+test=headers",
      "+test=precode",
      "+test=sequence",
      "+test=recovery +cases=tests/cases/grade_1200"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/gen_vectors.py",
  "macros": [
    "fakeregfile_128x64",
    "trg_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/bongo_trg.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
