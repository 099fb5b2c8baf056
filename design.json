{
  "top": "vdsp_tile",
  "files": [
    "rtl/vdsp_pkg.sv",
    "rtl/vdsp_sram.sv",
    "rtl/vdsp_clkgate.sv",
    "rtl/vdsp_agen.sv",
    "rtl/vdsp_rxbar.sv",
    "rtl/vdsp_wxbar.sv",
    "rtl/vdsp_cmdq.sv",
    "rtl/vdsp_dispatch.sv",
    "rtl/vdsp_evtq.sv",
    "rtl/vdsp_regs.sv",
    "rtl/vdsp_bfly.sv",
    "rtl/vdsp_cmac.sv",
    "rtl/vdsp_lane.sv",
    "rtl/vdsp_addsub.sv",
    "rtl/vdsp_cordic.sv",
    "rtl/vdsp_codegen.sv",
    "rtl/vdsp_sin.sv",
    "rtl/vdsp_sout.sv",
    "rtl/vdsp_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "lite_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "vdsp_tile_tb",
    "files": [
      "tb/vdsp_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=reset_core",
      "+test=reset_lite",
      "+test=fft",
      "+test=units",
      "+test=chain",
      "+test=errors",
      "+test=streams",
      "+test=regs",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/units.py",
  "macros": [
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/vdsp_tile.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A Flexible and Fast Software Implementation of the FFT on the BPE Platform"
    ]
  }
}
