# ============================================================================
# ports.sdc : port groups, drivers and loads of dmc
# ============================================================================

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------

set mesh_inputs  [get_ports {mesh_req_flit[*] mesh_req_valid mesh_wdat_flit[*] mesh_wdat_valid
                             mesh_rsp_credit mesh_rdat_credit}]
set mesh_outputs [get_ports {mesh_req_credit mesh_wdat_credit mesh_rsp_flit[*] mesh_rsp_valid
                             mesh_rdat_flit[*] mesh_rdat_valid busy_level[*]}]
set dfi_inputs   [get_ports {dfi_rddata[*] dfi_rddata_valid[*] dfi_init_complete}]
set dfi_outputs  [get_ports {dfi_address[*] dfi_cs_n[*] dfi_wrdata_en[*] dfi_rddata_en[*]
                             dfi_wrdata[*]}]
set reset_inputs [get_ports {nrst_n mrst_n}]
set static_test  [get_ports {test_capture_nclk test_capture_mclk}]
set scan_inputs  [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load         5.0                                 [all_outputs]
