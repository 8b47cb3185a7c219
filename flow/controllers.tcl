# ============================================================================
# controllers.tcl : clock controller placement of dmc
# ============================================================================

# Each controller's clock cells are fixed between its clock pin and its
# domain's sinks, and its registers are left to the placer.

set block [ord::get_db_block]

# A free stretch of the row for a cell, searched eastwards from x
proc free_x {row x width} {
  set box [$row getBBox]
  set y0  [$box yMin]
  set y1  [$box yMax]
  set moved 1
  while {$moved} {
    set moved 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![$inst isPlaced]} {
        continue
      }
      set other [$inst getBBox]
      if {[$other yMin] < $y1 && [$other yMax] > $y0 && [$other xMin] < $x + $width && [$other xMax] > $x} {
        set x [$other xMax]
        set moved 1
      }
    }
  }
  return $x
}

proc place_controller {prefix x y} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] <= $y && [$box yMax] > $y && [$box xMin] <= $x && [$box xMax] > $x} {
      break
    }
  }
  set origin [[$row getBBox] xMin]
  set site   [$row getSpacing]
  set x [expr {$origin + (($x - $origin) / $site) * $site}]
  foreach cell {u_icg u_select u_select_n u_mux} {
    set inst  [$block findInst "$prefix.$cell"]
    set width [[$inst getMaster] getWidth]
    set x [free_x $row $x $width]
    $inst setOrient    [$row getOrient]
    $inst setLocation  $x [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    set x [expr {$x + $width}]
  }
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Each controller sits between its clock pin and the roots of its tree.
# On full-5 the nclk sinks' centroid lay at (38, 44) um, the root of its
# clock-gate tree at (26, 44) and its register tree's root at (88, 72),
# while the controller at the die centre drove them over 90 and 25 um
# after 136 um of trunk. At (45, 75) the functional path from the west pin
# to the clock-gate tree is about 140 um shorter, and the path from
# scan_clk at the north edge is as long as before. The mclk sinks'
# centroid lay at (129, 81) and the mclk clock-gate tree's root at
# (174, 68), so its controller moves east of the centre, towards its pin.
set dbu [$block getDbUnitsPerMicron]
place_controller u_nclk_occ [expr {int( 45.0 * $dbu)}] [expr {int(75.0 * $dbu)}]
place_controller u_mclk_occ [expr {int(140.0 * $dbu)}] [expr {int(80.0 * $dbu)}]
