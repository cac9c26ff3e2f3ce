{
  "top": "loksa_chip",
  "files": [
    "build/eco/src/rtl/loksa_pkg.sv",
    "build/eco/src/rtl/sync_2ff.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/clock_mux.sv",
    "build/eco/src/rtl/sram_512x64.sv",
    "build/eco/src/rtl/sram_64x64.sv",
    "build/eco/src/rtl/sram_256x64.sv",
    "build/eco/src/rtl/smp_frontend.sv",
    "build/eco/src/rtl/corr_lane.sv",
    "build/eco/src/rtl/cordic_vec.sv",
    "build/eco/src/rtl/est_unit.sv",
    "build/eco/src/rtl/xform_unit.sv",
    "build/eco/src/rtl/btrack_unit.sv",
    "build/eco/src/rtl/ping_seq.sv",
    "build/eco/src/rtl/spi_target.sv",
    "build/eco/src/rtl/reg_file.sv",
    "build/eco/src/rtl/loksa_core.sv",
    "build/eco/src/rtl/loksa_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "CLK",
      "period_ns": 8.474,
      "target_ns": 8.474
    },
    {
      "port": "SMP_CLK",
      "period_ns": 31.25,
      "target_ns": 31.25
    },
    {
      "port": "SPI_SCK",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "RST_N",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "loksa_tb",
    "files": [
      "build/eco/src/tb/loksa_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=bottom",
      "+test=core_reset",
      "+test=smp_reset +then=smp_ctrl",
      "+test=spi_reset",
      "+test=spi_phase +then=err_reset",
      "+test=long_cell",
      "+test=est_overlap +then=est_tail",
      "+test=mid_ensemble +then=err_overlap",
      "+test=hold +then=err_screen",
      "+test=counters",
      "+test=timer"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/src/model/loksa_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_beam_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
