rtl/vdsp_pkg.sv
rtl/vdsp_sram.sv
rtl/vdsp_clkgate.sv
rtl/vdsp_agen.sv
rtl/vdsp_rxbar.sv
rtl/vdsp_wxbar.sv
rtl/vdsp_cmdq.sv
rtl/vdsp_dispatch.sv
rtl/vdsp_evtq.sv
rtl/vdsp_regs.sv
rtl/vdsp_bfly.sv
rtl/vdsp_cmac.sv
rtl/vdsp_lane.sv
rtl/vdsp_addsub.sv
rtl/vdsp_cordic.sv
rtl/vdsp_codegen.sv
rtl/vdsp_sin.sv
rtl/vdsp_sout.sv
rtl/vdsp_tile.sv
