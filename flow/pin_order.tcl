# ============================================================================
# pin_order.tcl : published pin order of dmc
# ============================================================================

# The mesh stop and the PHY take their pin positions from this file, so
# any change to it is an interface change. Each edge runs in band order:
# read data (north band), control (middle), write data (south band). Bus
# bits run from bit 0, north first on the west and east edges and west
# first on the north edge.

set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set die_x0  [ord::dbu_to_microns [$die xMin]]
set die_x1  [ord::dbu_to_microns [$die xMax]]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

set north_band_y [expr {$core_y1 - $::env(DMC_NORTH_BAND)}]
set south_band_y [expr {$core_y0 + $::env(DMC_SOUTH_BAND)}]

proc bits {name width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# Spread pins evenly from one end of a span to the other, on the routing
# tracks of the platform (M4 rows 0.048 um apart from 0.012, M5 columns
# 0.048 um apart from 0.012).
proc spread {edge from to pins} {
  set die   [[ord::get_db_block] getDieArea]
  set count [llength $pins]
  set step  [expr {($to - $from) / $count}]
  set index 0
  foreach pin $pins {
    set along [expr {$from + ($index + 0.5) * $step}]
    set along [expr {0.012 + round(($along - 0.012) / 0.048) * 0.048}]
    switch $edge {
      west  { set location [list [ord::dbu_to_microns [$die xMin]] $along] }
      east  { set location [list [ord::dbu_to_microns [$die xMax]] $along] }
      north { set location [list $along [ord::dbu_to_microns [$die yMax]]] }
    }
    place_pin -pin_name $pin -layer [expr {$edge eq "north" ? "M5" : "M4"}] \
      -location $location -force_to_die_boundary
    incr index
  }
}

# ----------------------------------------------------------------------------
# West edge: mesh stop
# ----------------------------------------------------------------------------

spread west $core_y1 $north_band_y [concat \
  [bits mesh_rdat_flit 256] mesh_rdat_valid mesh_rdat_credit \
  [bits mesh_rsp_flit 32] mesh_rsp_valid mesh_rsp_credit]

spread west $north_band_y $south_band_y [concat \
  nclk nrst_n \
  [bits busy_level 8] \
  [bits mesh_req_flit 80] mesh_req_valid mesh_req_credit]

spread west $south_band_y $core_y0 [concat \
  [bits mesh_wdat_flit 256] mesh_wdat_valid mesh_wdat_credit]

# ----------------------------------------------------------------------------
# East edge: PHY
# ----------------------------------------------------------------------------

spread east $core_y1 $north_band_y [concat \
  [bits dfi_rddata 320] [bits dfi_rddata_valid 4] dfi_init_complete]

spread east $north_band_y $south_band_y [concat \
  mclk mrst_n \
  [bits dfi_cs_n 4] [bits dfi_address 56] [bits dfi_rddata_en 4] [bits dfi_wrdata_en 4]]

spread east $south_band_y $core_y0 [bits dfi_wrdata 320]

# ----------------------------------------------------------------------------
# North edge: test
# ----------------------------------------------------------------------------

# scan_clk enters at the middle, right above both clock controllers, with
# the static test inputs beside it. Each chain has its scan_in and scan_out
# side by side.
set middle [expr {($die_x0 + $die_x1) / 2.0}]

set west_pairs {}
set east_pairs {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend west_pairs "scan_in\[$chain\]" "scan_out\[$chain\]"
  lappend east_pairs "scan_in\[[expr {$chain + 16}]\]" "scan_out\[[expr {$chain + 16}]\]"
}

spread north [expr {$core_x0 + 4}] [expr {$middle - 6}] $west_pairs
spread north [expr {$middle - 2.5}] [expr {$middle + 2.5}] {test_mode test_capture_nclk scan_clk scan_en test_capture_mclk}
spread north [expr {$middle + 6}] [expr {$core_x1 - 4}] $east_pairs
