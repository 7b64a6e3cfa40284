{
  "top": "rac_slice",
  "files": [
    "rtl/rac_pkg.sv",
    "rtl/rac_arrival.sv",
    "rtl/rac_axi_in_slice.sv",
    "rtl/rac_axi_out_slice.sv",
    "rtl/rac_cfg_clock_mux.sv",
    "rtl/rac_clock_ctrl.sv",
    "rtl/rac_clock_gate.sv",
    "rtl/rac_core.sv",
    "rtl/rac_core_regs.sv",
    "rtl/rac_delivery.sv",
    "rtl/rac_desc_pipe.sv",
    "rtl/rac_dma.sv",
    "rtl/rac_page_mgr.sv",
    "rtl/rac_payload.sv",
    "rtl/rac_regfile_128x64.sv",
    "rtl/rac_regs.sv",
    "rtl/rac_reset_sync.sv",
    "rtl/rac_spill_fill_core.sv",
    "rtl/rac_sram_256x128.sv",
    "rtl/rac_sram_64x21.sv",
    "rtl/rac_store.sv",
    "rtl/rac_sync.sv",
    "rtl/rac_tag_lookup.sv",
    "rtl/rac_xfifo.sv",
    "rtl/rac_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core_pll",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "clk_dma_pll",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_cfg",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_dma_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rac_slice_tb",
    "files": [
      "model/rac_model.sv",
      "tb/rac_tb_pkg.sv",
      "tb/rac_host_model.sv",
      "tb/rac_slice_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=ranges,host_descriptors",
      "+test=victim,victim_busy",
      "+test=spill",
      "+test=pages,gates_open",
      "+test=errors,write_errors",
      "+test=resets",
      "+test=reset_spill_fill",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=modes",
      "+test=limits"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rac_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x21",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/rac_slice_func.sdc"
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
