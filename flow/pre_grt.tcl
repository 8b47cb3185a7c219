# ============================================================================
# pre_grt.tcl : PRE_GLOBAL_ROUTE_TCL of dmc
# ============================================================================

# Capacity per layer for the global router, then the DFI input chains.
set dmc_flow_dir [file dirname [file normalize [info script]]]
source $dmc_flow_dir/grt_layers.tcl
source $dmc_flow_dir/hold_dfi.tcl
