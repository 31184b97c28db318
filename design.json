{
  "top": "bfe_top",
  "files": [
    "rtl/bfe_config_l2.sv",
    "rtl/bfe_pkg.sv",
    "rtl/bfe_sync.sv",
    "rtl/bfe_reset_sync.sv",
    "rtl/bfe_clock_gate.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_128x64.sv",
    "rtl/rf_128x64.sv",
    "rtl/apb_responder.sv",
    "rtl/apb_bridge.sv",
    "rtl/bfe_regs.sv",
    "rtl/spec_input.sv",
    "rtl/accumulator.sv",
    "rtl/front_end.sv",
    "rtl/eig_schedule.sv",
    "rtl/eig_harvest.sv",
    "rtl/cordic_vector.sv",
    "rtl/cordic_rotate.sv",
    "rtl/rotation_lane.sv",
    "rtl/eig_seq.sv",
    "rtl/eigensolver.sv",
    "rtl/scaling.sv",
    "rtl/steering.sv",
    "rtl/proj_lane.sv",
    "rtl/map_out.sv",
    "rtl/imager.sv",
    "rtl/bfe_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bfe_tb",
    "files": [
      "tb/bfe_tb_pkg.sv",
      "tb/bfe_tb_checks.sv",
      "tb/bfe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=eig_compare",
      "+test=angle_range",
      "+test=snapshot_gaps",
      "+test=framing",
      "+test=apb_reset",
      "+test=backpressure",
      "+test=config_mid_bin",
      "+test=snapshot_limits",
      "+test=bin_order",
      "+test=apb_reset_alone",
      "+test=half_amplitude"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bfe/block.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "images_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Arquitectura basada en FPGAs para la detección de objetos en movimiento, utilizando visión computacional y técnicas PCA, sections 4.2.3.3 to 4.2.3.10"
    ]
  }
}
