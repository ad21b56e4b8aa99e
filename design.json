{
  "top": "bsx_top",
  "files": [
    "rtl/bsx_pkg.sv",
    "rtl/bsx_apb_regs.sv",
    "rtl/bsx_bcast_reg.sv",
    "rtl/bsx_sync2.sv",
    "rtl/bsx_commit_apb.sv",
    "rtl/bsx_commit_core.sv",
    "rtl/bsx_config_apb.sv",
    "rtl/bsx_config_core.sv",
    "rtl/bsx_bfp_unpack.sv",
    "rtl/bsx_broadcaster.sv",
    "rtl/bsx_mbist_collar.sv",
    "rtl/bsx_sram_256x64.sv",
    "rtl/bsx_desc_queue.sv",
    "rtl/bsx_fh_slice.sv",
    "rtl/bsx_mask_unpack.sv",
    "rtl/bsx_parser.sv",
    "rtl/bsx_sram_2048x39.sv",
    "rtl/bsx_reorder.sv",
    "rtl/bsx_front.sv",
    "rtl/bsx_march.sv",
    "rtl/bsx_mbist_top.sv",
    "rtl/bsx_clock_gate.sv",
    "rtl/bsx_complex_multiply.sv",
    "rtl/bsx_column.sv",
    "rtl/bsx_dictionary.sv",
    "rtl/bsx_drain.sv",
    "rtl/bsx_sram_256x128.sv",
    "rtl/bsx_grid.sv",
    "rtl/bsx_output_slice.sv",
    "rtl/bsx_part_mbist.sv",
    "rtl/bsx_part.sv",
    "rtl/bsx_read_apb.sv",
    "rtl/bsx_read_core.sv",
    "rtl/bsx_reset_sync.sv",
    "rtl/bsx_reset_ctrl.sv",
    "rtl/bsx_tap.sv",
    "rtl/bsx_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "apb_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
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
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bsx_tb",
    "files": [
      "tb/bsx_model.sv",
      "tb/models/fakeram7_2048x39.v",
      "tb/models/fakeram_256x128.v",
      "tb/models/fakeram_256x64.v",
      "tb/bsx_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=kvary",
      "+test=kedge",
      "+test=backpressure",
      "+test=partial",
      "+test=commit",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=errors",
      "+test=mbist",
      "+test=mbist_fail +stuck_macro=u_grid.u_bank_b_macro1 +stuck_bit=77 +stuck_number=14,27,40,53",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/bsx_model.sv",
  "macros": [
    "fakeram7_2048x39",
    "fakeram_256x64",
    "fakeram_256x128",
    "bsx_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bsx_top/config.mk",
    "sdc": [
      "flow/bsx_top/bsx_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_prb",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
