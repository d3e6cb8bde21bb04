{
  "top": "ddc_lane",
  "files": [
    "rtl/common/ddc_clock_gate.sv",
    "rtl/common/ddc_rst_sync.sv",
    "rtl/common/ddc_sram_1024x64.sv",
    "rtl/common/ddc_sram_256x16.sv",
    "rtl/common/ddc_sram_256x48.sv",
    "rtl/common/ddc_sram_2p_256x16.sv",
    "rtl/common/ddc_sram_64x64.sv",
    "rtl/common/ddc_sync2.sv",
    "rtl/lane/assembler.sv",
    "rtl/lane/ddc_lane.sv",
    "rtl/lane/ebuf.sv",
    "rtl/lane/lane_cfg.sv",
    "rtl/lane/mfi_extract.sv",
    "rtl/lane/slot_map.sv",
    "rtl/lane/tbus_rx.sv",
    "rtl/lane/time_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 9.645,
      "target_ns": 9.645
    },
    {
      "port": "lane_clk",
      "period_ns": 51.44,
      "target_ns": 51.44
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lane_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ddc_top_tb",
    "files": [
      "rtl/top/align_round.sv",
      "rtl/top/align_sequencer.sv",
      "rtl/top/align_skid.sv",
      "rtl/top/align_stage.sv",
      "rtl/top/aligner.sv",
      "rtl/top/ddc_top.sv",
      "rtl/top/lcas_ctrl.sv",
      "rtl/top/lcas_lead.sv",
      "rtl/top/page_mgr.sv",
      "rtl/top/pool.sv",
      "rtl/top/reg_access.sv",
      "rtl/top/reg_core_end.sv",
      "rtl/top/reg_front.sv",
      "rtl/top/reg_if.sv",
      "rtl/top/reg_lane_arb.sv",
      "rtl/top/time_base.sv",
      "rtl/top/write_arb.sv",
      "tb/ddc_top_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=vc12",
      "+test=vc3",
      "+test=lcas",
      "+test=resets",
      "+test=core_reset",
      "+test=errors",
      "+test=mfi",
      "+test=stops",
      "+test=admit",
      "+test=access"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ddc_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "sdc/ddc_lane.sdc"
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
