# ============================================================================
# move_pin.tcl : placed DEF and a copy with one pin moved
# ============================================================================

# Input for the floorplan check's own test, which must pass the first DEF
# and fail the second, where mesh_req_valid stands on the east edge.
read_db $::env(DMC_LAYOUT)
write_def $::env(DMC_CHECK_DIR)/placed.def

set die [[ord::get_db_block] getDieArea]
set pin [[lindex [[[ord::get_db_block] findBTerm mesh_req_valid] getBPins] 0] getBBox]
set y   [ord::dbu_to_microns [expr {([$pin yMin] + [$pin yMax]) / 2}]]

place_pin -pin_name mesh_req_valid -layer M4 -location [list [ord::dbu_to_microns [$die xMax]] $y] -force_to_die_boundary
write_def $::env(DMC_CHECK_DIR)/moved_pin.def
