# ============================================================================
# eco_vt.tcl : threshold-voltage swap on the routed layout, without routing
# ============================================================================

# The routed and filled database of the base variant is timed from its own
# extraction (the flow's 6_final.spef, the same extraction rules and via
# resistances that sign-off reads; its setup, hold and slew equal
# sign-off's at SS and FF). Cells on the data paths that miss setup at the
# slow corner are swapped from LVT or RVT to their SLVT twin. A twin has
# the same outline and the same pin shapes (checked here, cell by cell),
# and differs only in the implant layers, so no cell moves and no wire
# changes: the layout needs a new GDS but no new route. The result is
# saved as 6_1_fill.odb of its own variant, which ORFS then reports and
# streams.
#
# Each pass takes the failing endpoints at the slow corner, worst first,
# and on each one's worst path swaps the one cell with the largest delay
# that still has a twin. A swap is taken back when the hold slack through
# the cell's output falls under the hold margin at any corner. Passes end
# when no path fails, when no path has a cell left to swap, or after
# max_passes. A last pass swaps the drivers of pins within 5% of the slew
# limit, under the same hold check.
#
# Settings, each with its reason:
#   setup_margin the paths are swapped to +3 ps, not 0: the sign-off
#                extraction equals the flow's, but the swap count stays
#                small only with a small margin.
#   hold_margin  +5 ps through every swapped cell, as in flow/eco.tcl: the
#                flow's SDC carries the specification's hold uncertainty.
#   max_passes   one swap per failing path a pass; 40 passes bound the run.

set start [clock seconds]

proc step {name} {
  puts [format "eco_vt: %-28s %6d s" $name [expr {[clock seconds] - $::start}]]
}

set setup_margin 3
set hold_margin  5
set max_passes   40

# ----------------------------------------------------------------------------
# Libraries, layout, constraints and parasitics
# ----------------------------------------------------------------------------

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(DMC_LAYOUT)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(DMC_FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

if {[info exists ::env(DMC_SPEF)]} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(DMC_SPEF)
  }
} else {
  # Trials on an unrouted database only (never in the flow's stage).
  puts "eco_vt: no DMC_SPEF, parasitics from placement"
  estimate_parasitics -placement
}
step "loaded"

# The constraints as read, before the slew target below tightens them for
# this session only.
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

# ----------------------------------------------------------------------------
# Timing summary
# ----------------------------------------------------------------------------

proc worst_path {delay corner} {
  set path [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack] 0]
  return [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

proc failing_paths {delay corner margin} {
  return [find_timing_paths -path_delay $delay -corner $corner -slack_max $margin \
            -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
}

proc timing_summary {label} {
  lassign [worst_path max slow] setup setup_end
  lassign [worst_path min fast] hold hold_end
  puts [format "eco_vt: %-7s setup SS %8.1f ps (%d endpoints)  %s" $label $setup \
          [llength [failing_paths max slow 0]] $setup_end]
  puts [format "eco_vt: %-7s hold FF  %8.1f ps (%d endpoints)  %s" $label $hold \
          [llength [failing_paths min fast 0]] $hold_end]
  report_tns -digits 1
}

timing_summary before
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 1
step "timed"

# ----------------------------------------------------------------------------
# SLVT twins
# ----------------------------------------------------------------------------

# A master's pins as text: each pin's name and the boxes of its shapes.
proc pin_shapes {master} {
  set text {}
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend text [list [$mterm getName] [lsort $boxes]]
  }
  return [lsort $text]
}

# The SLVT twin of an LVT or RVT master, or "" where there is none or its
# outline or pin shapes differ.
proc twin {name} {
  if {[info exists ::twin_of($name)]} {
    return $::twin_of($name)
  }
  set result ""
  if {[regexp {^(.+)_ASAP7_75t_(L|R)$} $name -> stem vt]} {
    set master [[ord::get_db] findMaster $name]
    set other  [[ord::get_db] findMaster ${stem}_ASAP7_75t_SL]
    if {$master ne "NULL" && $other ne "NULL"
        && [$master getWidth] == [$other getWidth] && [$master getHeight] == [$other getHeight]
        && [pin_shapes $master] eq [pin_shapes $other]} {
      set result ${stem}_ASAP7_75t_SL
    } elseif {$other ne "NULL"} {
      puts "eco_vt: $name and its SLVT twin differ in outline or pins, not swapped"
    }
  }
  set ::twin_of($name) $result
  return $result
}

# ----------------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------------

# Instances that drive the clock network are never swapped: their delay
# moves clock arrivals, skew and hold. The tree's nets are marked CLOCK;
# the path walk below also starts only at the launching pin.
set clock_insts [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set clock_insts [[$iterm getInst] getName] 1
    }
  }
}
puts "eco_vt: [dict size $clock_insts] instances drive the clock network"

# The cells of a path with a twin, each with the delay from its input pin
# to its output pin on the path, largest first.
proc path_cells {path_end} {
  set cells {}
  set previous ""
  set start [get_full_name [get_property $path_end startpoint]]
  set started 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {!$started} {
      if {[get_full_name $pin] ne $start} {
        continue
      }
      set started 1
    }
    if {$previous ne ""} {
      lassign $previous prev_pin prev_arrival
      set cell [get_cells -of_objects $pin]
      set prev_cell [get_cells -of_objects $prev_pin]
      if {[get_property $pin direction] eq "output" && $cell ne "" && $prev_cell ne ""
          && [get_full_name $cell] eq [get_full_name $prev_cell]} {
        set name [get_full_name $cell]
        set master [get_property $cell ref_name]
        if {![dict exists $::clock_insts $name] && ![dict exists $::tried $name]
            && [twin $master] ne ""} {
          lappend cells [list $name $master [expr {$arrival - $prev_arrival}] [get_full_name $pin]]
        }
      }
    }
    set previous [list $pin $arrival]
  }
  return [lsort -real -decreasing -index 2 $cells]
}

proc hold_through {pin_name} {
  set paths [find_timing_paths -path_delay min -through [get_pins $pin_name] -sort_by_slack]
  if {[llength $paths] == 0} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

set tried [dict create]
set swaps {}
set reverted 0
for {set pass 1} {$pass <= $max_passes} {incr pass} {
  # Endpoint pins are kept, not the path objects, which a swap outdates.
  set ends {}
  foreach path_end [failing_paths max slow $setup_margin] {
    lappend ends [get_property $path_end endpoint]
  }
  if {[llength $ends] == 0} {
    break
  }
  set changed 0
  foreach end_pin $ends {
    # The path is timed again: a swap earlier in this pass may have met it.
    set endpoint [get_full_name $end_pin]
    set fresh [lindex [find_timing_paths -path_delay max -corner slow -to $end_pin \
                         -slack_max $setup_margin] 0]
    if {$fresh eq ""} {
      continue
    }
    set cells [path_cells $fresh]
    if {[llength $cells] == 0} {
      continue
    }
    lassign [lindex $cells 0] name master delay out_pin
    set new [twin $master]
    replace_cell [get_cells $name] $new
    dict set tried $name 1
    set hold [hold_through $out_pin]
    if {$hold < $hold_margin} {
      replace_cell [get_cells $name] $master
      incr reverted
      puts [format "eco_vt: %s %s -> %s taken back, hold %.1f ps" $name $master $new $hold]
      continue
    }
    lappend swaps [list $name $master $new]
    incr changed
    puts [format "eco_vt: %s %s -> %s (%.1f ps on the path to %s)" $name $master $new $delay $endpoint]
  }
  lassign [worst_path max slow] setup setup_end
  puts [format "eco_vt: pass %d, %d paths under %d ps, %d swapped, worst %.1f ps" \
          $pass [llength $ends] $setup_margin $changed $setup]
  if {$changed == 0} {
    break
  }
}
puts "eco_vt: [llength $swaps] cells swapped to SLVT, $reverted taken back for hold"

# ----------------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------------

# Pins within 5% of the 320 ps slew limit at either corner (run full-4
# before this pass: five scan-enable pins at 321.1 ps at FF): each one's
# driver goes to its SLVT twin, which drives harder in the same outline,
# under the same hold check as above.
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+) \(VIOLATED\)} $line -> pin slack]} {
      lappend pins $pin $slack
    }
  }
  return $pins
}

set slew_target 304
set_max_transition $slew_target [current_design]
set near [slew_violators]
puts "eco_vt: [expr {[llength $near] / 2}] pin entries over $slew_target ps"
set drivers [dict create]
foreach {pin slack} $near {
  foreach driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"] {
    dict set drivers [get_full_name [get_cells -of_objects $driver]] [get_full_name $driver]
  }
}
set slew_swaps 0
dict for {name out_pin} $drivers {
  set master [get_property [get_cells $name] ref_name]
  set new [twin $master]
  if {[dict exists $clock_insts $name] || $new eq ""} {
    puts "eco_vt: slew driver $name ($master) has no twin to take"
    continue
  }
  replace_cell [get_cells $name] $new
  set hold [hold_through $out_pin]
  if {$hold < $hold_margin} {
    replace_cell [get_cells $name] $master
    incr reverted
    puts [format "eco_vt: %s %s -> %s taken back, hold %.1f ps" $name $master $new $hold]
    continue
  }
  lappend swaps [list $name $master $new]
  incr slew_swaps
  puts "eco_vt: $name $master -> $new (slew)"
}
set left [slew_violators]
puts "eco_vt: $slew_swaps slew drivers swapped; [expr {[llength $left] / 2}] pin entries left over $slew_target ps"
set_max_transition 320 [current_design]
set over [slew_violators]
puts "eco_vt: [expr {[llength $over] / 2}] pin entries over the 320 ps limit"
timing_summary after
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 1
report_checks -path_delay min -corner fast -digits 1
step "swapped"

# No cell may have moved and no net changed: the swap keeps outline and pins.
set moved 0
foreach swap $swaps {
  set inst [$block findInst [lindex $swap 0]]
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED}} {
    incr moved
  }
}
if {$moved} {
  error "eco_vt: $moved swapped cells lost their placement"
}

set slvt 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master isFiller]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
puts [format "eco_vt: SLVT %d of %d core cells (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

write_db  $::env(RESULTS_DIR)/6_1_fill.odb
step "written"
