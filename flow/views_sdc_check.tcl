# ============================================================================
# views_sdc_check.tcl : one mode's timing at the ports under an SDC
# ============================================================================

# Times the layout with its SPEF at SS, TT and FF (as flow/views_sdc_flat.tcl
# and sign-off do, since the helper's choice of reference pin depends on the
# corners loaded) under DMC_SDC and prints, for all inputs and all outputs,
# the worst setup and hold slack and the number of timed paths, and the
# setup slack of one mesh input and one mesh output. Run once with the mode's own SDC (which
# sources the sign-off command's helper) and once with the stand-alone
# hand-off copy; flow.mk compares the two prints, which must be equal.
#
# DMC_LAYOUT, DMC_VIEWS (with dmc_<corner>.spef), DMC_SDC

set corners {SS TT FF}
define_corners {*}$corners
set libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach corner $corners {
  foreach lib [glob $libs/asap7sc7p5t_*_{LVT,RVT,SLVT}_${corner}_nldm_2*.lib*] {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner $libs/fakeregfile_64x64.lib
  read_liberty -corner $corner $libs/fakeregfile_128x64.lib
}
read_db $::env(DMC_LAYOUT)
foreach corner $corners {
  read_spef -corner $corner $::env(DMC_VIEWS)/dmc_$corner.spef
}

set ::clock_tree_built 1
read_sdc $::env(DMC_SDC)
set_propagated_clock [all_clocks]

proc slack_of {args} {
  set paths [find_timing_paths {*}$args -sort_by_slack -group_path_count 1000000]
  if {![llength $paths]} {
    return "none"
  }
  return [format "%.3f %d" [get_property [lindex $paths 0] slack] [llength $paths]]
}

foreach {kind ports side} [list inputs [all_inputs -no_clocks] -from outputs [all_outputs] -to] {
  foreach delay {max min} {
    puts "ports $kind $delay [slack_of $side $ports -path_delay $delay]"
  }
}
foreach port {mesh_req_valid mesh_rsp_valid} {
  set side [expr {[get_property [get_ports $port] direction] eq "input" ? "-from" : "-to"}]
  puts "port $port max [slack_of $side [get_ports $port] -path_delay max]"
}
