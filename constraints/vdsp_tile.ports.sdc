# port groups, shared by both modes
set stream_in   [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast m_axis_tready}]
set stream_out  [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast s_axis_tready}]
set core_in     [get_ports {cmd_valid cmd_data* rst_n lite_phase}]
set core_out    [get_ports {cmd_ready evt_valid evt_data*}]
set lite_in     [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set lite_out    [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid}]
set lite_reset  [get_ports lite_rst_n]
set scan_inputs [get_ports {scan_en scan_in*}]
set scan_out    [get_ports scan_out*]

# outside drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
