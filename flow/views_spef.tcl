# ============================================================================
# views_spef.tcl : parasitics of the routed dmc
# ============================================================================

set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
if {![file exists $rules]} {
  error "$rules is missing: the platform has no extraction rules"
}

read_db $::env(DMC_LAYOUT)

set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {!$routed} {
  error "$::env(DMC_LAYOUT) is not routed, so no SPEF is written"
}

# The kit's rules hold one density model, so the SS, TT and FF views come
# from one extraction, as at sign-off. TT and FF are copies of SS.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules

set views $::env(DMC_VIEWS)
write_spef $views/dmc_SS.spef
foreach corner {TT FF} {
  file copy -force $views/dmc_SS.spef $views/dmc_$corner.spef
}
