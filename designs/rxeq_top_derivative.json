{
  "top": "rxeq_top",
  "files": [
    "rtl/rxeq_capture.sv",
    "rtl/rxeq_cfg_xfer.sv",
    "rtl/rxeq_csa.sv",
    "rtl/rxeq_dskew.sv",
    "rtl/rxeq_eb.sv",
    "rtl/rxeq_icg.sv",
    "rtl/rxeq_l1.sv",
    "rtl/rxeq_l2.sv",
    "rtl/rxeq_lane.sv",
    "rtl/rxeq_lane_regs.sv",
    "rtl/rxeq_ring_node.sv",
    "rtl/rxeq_rst_sync.sv",
    "rtl/rxeq_slicer.sv",
    "rtl/rxeq_sync.sv",
    "rtl/rxeq_wcopy.sv",
    "rtl/rxeq_wregs.sv",
    "rtl/rxeq_align.sv",
    "rtl/rxeq_align_detect.sv",
    "rtl/derivative/rxeq_bp.sv",
    "rtl/derivative/rxeq_bp_fetch.sv",
    "rtl/derivative/rxeq_bp_group.sv",
    "rtl/derivative/rxeq_bp_triple.sv",
    "rtl/rxeq_bp_slot.sv",
    "rtl/derivative/rxeq_capwr.sv",
    "rtl/rxeq_marker_match.sv",
    "rtl/rxeq_merge.sv",
    "rtl/derivative/rxeq_merge_fifo.sv",
    "rtl/derivative/rxeq_ring_master.sv",
    "rtl/derivative/rxeq_weight_copy.sv",
    "rtl/rxeq_sram_cap.sv",
    "rtl/rxeq_sram_wt.sv",
    "rtl/derivative/rxeq_top.sv",
    "rtl/derivative/rxeq_train.sv",
    "rtl/rxeq_wbank.sv",
    "rtl/rxeq_wupd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "cclk",
      "period_ns": 0.711111,
      "target_ns": 0.711111
    },
    {
      "port": "rclk0",
      "period_ns": 1.505882,
      "target_ns": 1.505882
    },
    {
      "port": "rclk1",
      "period_ns": 1.505882,
      "target_ns": 1.505882
    },
    {
      "port": "rclk2",
      "period_ns": 1.505882,
      "target_ns": 1.505882
    },
    {
      "port": "rclk3",
      "period_ns": 1.505882,
      "target_ns": 1.505882
    },
    {
      "port": "rgclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "crst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rrst0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rrst1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rrst2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rrst3_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rgrst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rxeq_tb",
    "files": [
      "tb/macros/fakeram_256x64.sv",
      "tb/macros/fakeregfile_64x64.sv",
      "tb/rxeq_ref_pkg.sv",
      "tb/rxeq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_c_rg",
      "+test=reset_r",
      "+test=reset_min +seed=1",
      "+test=reset_min +seed=2",
      "+test=skew",
      "+test=ring",
      "+test=train",
      "+test=train +step_shift=2 +updates=4",
      "+test=overflow",
      "+test=train +step_shift=1",
      "+test=train +step_shift=0"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rxeq_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64",
    "rxeq_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rxeq_top.func.sdc"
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
