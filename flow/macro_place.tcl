# ============================================================================
# macro_place.tcl : register file placement of dmc
# ============================================================================

# Every register file has its pins on one edge (M4), so they stand in facing
# pairs: the west one mirrored (MY, pins east), the east one as drawn (R0,
# pins west), sharing one channel for the hold buffers of both.

set block [ord::get_db_block]
set core  [$block getCoreArea]

set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set middle  [expr {($core_x0 + $core_x1) / 2.0}]

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------

set ::channel 12.0
set ::mouth   5.0
set backs     8.0

# The register file inside a wrapper instance
proc macro_in {wrapper} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "$wrapper.*" [$inst getName]]} {
      return $inst
    }
  }
  error "no register file under $wrapper"
}

proc width_of {wrapper} {
  return [ord::dbu_to_microns [[[macro_in $wrapper] getMaster] getWidth]]
}

proc height_of {wrapper} {
  return [ord::dbu_to_microns [[[macro_in $wrapper] getMaster] getHeight]]
}

proc pair_width {wrapper} {
  return [expr {2 * [width_of $wrapper] + $::channel}]
}

# Place a facing pair with its lower left corner at x y. A soft blockage
# over the channel and its open ends keeps the placer's logic out, and
# leaves the rows to repair buffers.
proc place_pair {west east x y} {
  set width  [width_of $west]
  set height [height_of $west]
  place_macro -macro_name [[macro_in $west] getName] -location [list $x $y] -orientation MY
  place_macro -macro_name [[macro_in $east] getName] -location [list [expr {$x + $width + $::channel}] $y] -orientation R0

  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set x0 [ord::microns_to_dbu [expr {$x + $width}]]
  set x1 [ord::microns_to_dbu [expr {$x + $width + $::channel}]]
  set y0 [expr {max([$core yMin], [ord::microns_to_dbu [expr {$y - $::mouth}]])}]
  set y1 [expr {min([$core yMax], [ord::microns_to_dbu [expr {$y + $height + $::mouth}]])}]
  [odb::dbBlockage_create $block $x0 $y0 $x1 $y1] setSoft
}

# ----------------------------------------------------------------------------
# South band: write data
# ----------------------------------------------------------------------------

# Both pairs stand on the south edge within 90 um of the east edge, so the
# read, encode and DFI register path stays short. The east 20 um hold the
# encoders and the dfi_wrdata registers.
set x [expr {$core_x1 - 20 - [pair_width u_wdb2]}]
place_pair u_wdb2 u_wdb3 $x $core_y0
set x [expr {$x - $backs - [pair_width u_wdb0]}]
place_pair u_wdb0 u_wdb1 $x $core_y0

# ----------------------------------------------------------------------------
# North band: read data
# ----------------------------------------------------------------------------

# The nclk read into the 256-bit egress path is the critical side, so the
# pairs stand west of the middle, against the north edge, and leave the
# middle free for the clock controllers. place_macro rounds up to the M4
# tracks, so one track is kept below the core's edge.
set y [expr {$core_y1 - [height_of u_rdb0] - 0.048}]
set x [expr {$middle - 10 - [pair_width u_rdb2]}]
place_pair u_rdb2 u_rdb3 $x $y
set x [expr {$x - $backs - [pair_width u_rdb0]}]
place_pair u_rdb0 u_rdb1 $x $y

# ----------------------------------------------------------------------------
# Middle band: payload
# ----------------------------------------------------------------------------

# Between admission (west) and the queues and scheduler (east)
set y [expr {($core_y0 + $::env(DMC_SOUTH_BAND) + $core_y1 - $::env(DMC_NORTH_BAND) - [height_of u_rq_payload]) / 2.0}]
set x [expr {$core_x0 + 0.3 * ($core_x1 - $core_x0)}]
place_pair u_rq_payload u_wq_payload $x $y
