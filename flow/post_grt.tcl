# ============================================================================
# post_grt.tcl : POST_GLOBAL_ROUTE_TCL of dmc, long wires and slew
# ============================================================================

# On the routed full-2 the sign-off extraction put 46 pins at SS over the
# 0.32 ns slew limit (worst 0.432 ns). Most were scan links from an SDFHx1
# output to the next register's scan input about 95 um along the same row
# (u_admit.wdb_wdata[163] at x = 82 um to u_admit.wdb_wdata[197] at x =
# 177 um), which the placement estimate read at 17 fF of wire and no
# violation. After the global route's own repair, long nets are buffered
# here (at most 80 um of wire each), slew is repaired 20% under the limit,
# and hold is repaired again at the flow's margin, since the new buffers
# change the scan links' delay. Then the changed nets are routed globally.
set dmc_max_wire 80
set dmc_slew_margin 20

# The order is the stage's own repairs': each repair on the global-route
# estimate, then legalisation inside an incremental route. Two other orders
# failed: a repair inside an open incremental route stopped the router with
# GRT-0183 (heap underflow; a trial on full-2's global-route database whose
# session had run no full global route), and a repair on the placement
# estimate crashed the incremental route in GlobalRouter::addDirtyNet on
# the new buffers' nets (in the flow, and in a trial).
estimate_parasitics -global_routing
repair_design -max_wire_length $dmc_max_wire -slew_margin $dmc_slew_margin -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose
estimate_parasitics -global_routing

puts "post_grt: after long-wire, slew and hold repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators -digits 3

write_guides $::env(RESULTS_DIR)/route.guide
