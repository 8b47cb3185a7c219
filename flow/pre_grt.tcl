# ============================================================================
# pre_grt.tcl : PRE_GLOBAL_ROUTE_TCL of dmc
# ============================================================================

# Capacity per layer for the global router, then the DFI input chains.
# The global route's repair works to margins: on full-2 the 11 setup
# endpoints that missed by 7 ps at sign-off read +69 ps on the placement
# estimate, and the slew misses read none.
set ::env(SLEW_MARGIN)        20
set ::env(SETUP_SLACK_MARGIN) 20
set dmc_flow_dir [file dirname [file normalize [info script]]]
source $dmc_flow_dir/grt_layers.tcl
source $dmc_flow_dir/hold_dfi.tcl
