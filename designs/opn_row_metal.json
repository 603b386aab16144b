{
  "top": "opn_row",
  "files": [
    "build/opn_row_metal/src/rtl/opn_pkg.sv",
    "build/opn_row_metal/src/rtl/opn_axis_in.sv",
    "build/opn_row_metal/src/rtl/opn_axis_out.sv",
    "build/opn_row_metal/src/rtl/opn_bank_pair.sv",
    "build/opn_row_metal/src/rtl/opn_cfg_stage.sv",
    "build/opn_row_metal/src/rtl/opn_clock_gate.sv",
    "build/opn_row_metal/src/rtl/opn_ctx_alloc.sv",
    "build/opn_row_metal/src/rtl/opn_eject.sv",
    "build/opn_row_metal/src/rtl/opn_eject_fifo.sv",
    "build/opn_row_metal/src/rtl/opn_inject_fifo.sv",
    "build/opn_row_metal/src/rtl/opn_input_buffer.sv",
    "build/opn_row_metal/src/rtl/opn_match.sv",
    "build/opn_row_metal/src/rtl/opn_match_pipe.sv",
    "build/opn_row_metal/src/rtl/opn_match_queue.sv",
    "build/opn_row_metal/src/rtl/opn_part.sv",
    "build/opn_row_metal/src/rtl/opn_reg_core.sv",
    "build/opn_row_metal/src/rtl/opn_reg_front.sv",
    "build/opn_row_metal/src/rtl/opn_reset_sync.sv",
    "build/opn_row_metal/src/rtl/opn_router.sv",
    "build/opn_row_metal/src/rtl/opn_router_credit.sv",
    "build/opn_row_metal/src/rtl/opn_router_output.sv",
    "build/opn_row_metal/src/rtl/opn_router_route.sv",
    "build/opn_row_metal/src/rtl/opn_row.sv",
    "build/opn_row_metal/src/rtl/opn_rr_arbiter.sv",
    "build/opn_row_metal/src/rtl/opn_sram.sv",
    "build/opn_row_metal/src/rtl/opn_stat_stage.sv",
    "build/opn_row_metal/src/rtl/opn_sync2.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.937,
      "target_ns": 0.937
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "opn_row_tb",
    "files": [
      "build/opn_row_metal/src/tb/opn_ref_pkg.sv",
      "build/opn_row_metal/src/tb/opn_row_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=stress +seed=2",
      "+test=latency +seed=3",
      "+test=rows +seed=4",
      "+test=credits +seed=5",
      "+test=split +seed=6",
      "+test=errors +seed=7",
      "+test=core_reset +seed=8",
      "+test=reg_reset +seed=9",
      "+test=fanout +seed=10",
      "+test=clear +seed=11"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/opn_row_metal/src/tb/opn_ref_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "opn_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/layout.mk",
    "sdc": [
      "constraints/opn_row.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "PIFLOW - projeto, simulacao e implementacao de um prototipo dataflow em FPGA (Silva Junior, 2016)"
    ]
  }
}