{
  "top": "icx",
  "files": [
    "rtl/icx_pkg.sv",
    "rtl/lib/icx_clock_gate.sv",
    "rtl/lib/icx_sram_spill.sv",
    "rtl/lib/icx_sram_ucode.sv",
    "rtl/tile/icx_tile.sv",
    "rtl/tile/icx_tile_capture.sv",
    "rtl/tile/icx_tile_ctrl.sv",
    "rtl/tile/icx_tile_fifo.sv",
    "rtl/tile/icx_tile_recv.sv",
    "rtl/tile/icx_tile_select.sv",
    "rtl/tile/icx_tile_send.sv",
    "rtl/tile/icx_tile_srf.sv",
    "rtl/top/icx.sv",
    "rtl/top/icx_axi_port.sv",
    "rtl/top/icx_bist.sv",
    "rtl/top/icx_bist_collar.sv",
    "rtl/top/icx_regs.sv",
    "rtl/top/icx_reset.sv",
    "rtl/top/icx_sequencer.sv",
    "rtl/top/icx_spine_centre.sv",
    "rtl/top/icx_spill_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8138,
      "target_ns": 0.8138
    },
    {
      "port": "aclk",
      "period_ns": 1.6276,
      "target_ns": 1.6276
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "icx_tb",
    "files": [
      "model/icx_ref_pkg.sv",
      "tb/icx_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=idle",
      "+test=partial +seed=3",
      "+test=patterns +seed=4",
      "+test=stalls,spill_cost +seed=5",
      "+test=spill +seed=6",
      "+test=reset_core,reset_ucode +seed=7",
      "+test=reset_axi +seed=8",
      "+test=reset_both +seed=9",
      "+test=regs +seed=10",
      "+test=bist +seed=11",
      "+test=srf +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/icx_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "icx_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/icx_func.sdc",
      "constraints/icx_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_words_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
