{
  "top": "icx_tile",
  "files": [
    "rtl/icx_pkg.sv",
    "rtl/lib/icx_clock_gate.sv",
    "rtl/tile/icx_tile.sv",
    "rtl/tile/icx_tile_capture.sv",
    "rtl/tile/icx_tile_ctrl.sv",
    "rtl/tile/icx_tile_fifo.sv",
    "rtl/tile/icx_tile_recv.sv",
    "rtl/tile/icx_tile_select.sv",
    "rtl/tile/icx_tile_send.sv",
    "rtl/tile/icx_tile_srf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8138,
      "target_ns": 0.8138
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "icx_tb",
    "files": [
      "rtl/lib/icx_sram_spill.sv",
      "rtl/lib/icx_sram_ucode.sv",
      "rtl/top/icx.sv",
      "rtl/top/icx_axi_port.sv",
      "rtl/top/icx_bist.sv",
      "rtl/top/icx_bist_collar.sv",
      "rtl/top/icx_regs.sv",
      "rtl/top/icx_reset.sv",
      "rtl/top/icx_sequencer.sv",
      "rtl/top/icx_spine_centre.sv",
      "rtl/top/icx_spill_slice.sv",
      "model/sram/fakeram_256x128.sv",
      "model/sram/fakeram7_256x32.sv",
      "model/icx_ref_pkg.sv",
      "tb/icx_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_tile0",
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile/config.mk",
    "sdc": [
      "constraints/icx_tile_func.sdc",
      "constraints/icx_tile_shift.sdc"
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
