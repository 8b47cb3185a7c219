# ============================================================================
# eco.tcl : slew, setup and hold repair on the routed layout
# ============================================================================

# One round on the routed and filled database: timing from the layout's
# own extraction (the flow's 6_final.spef, the same extraction rules and
# via resistances that sign-off reads), slew repair, setup repair, hold
# repair, legalisation of the new and resized cells only, and incremental
# global and detailed routing of the nets they touch. The result is saved
# as 6_1_fill.odb of the ECO variant, which ORFS then reports and streams.
#
# Settings, each with its reason:
#   slew_margin  repair_design aims 10% under the 0.32 ns limit, since the
#                rerouted wires of the edits are longer than estimated.
#   setup_margin setup is repaired to +10 ps, for the same reason.
#   hold_margin  hold at FF is repaired to +5 ps: the flow's SDC carries
#                the 8 ps hold uncertainty of the specification already.

set start [clock seconds]

proc step {name} {
  puts [format "eco: %-28s %6d s" $name [expr {[clock seconds] - $::start}]]
}

set slew_margin  10
set setup_margin 10
set hold_margin  5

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
set_dont_use $::env(DONT_USE_CELLS)

foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(DMC_SPEF)
}
step "loaded"

# ----------------------------------------------------------------------------
# Timing summary
# ----------------------------------------------------------------------------

proc worst_path {delay corner} {
  set path [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack] 0]
  return [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

proc failing {delay corner} {
  return [llength [find_timing_paths -path_delay $delay -corner $corner -slack_max 0 \
                     -group_path_count 100000 -endpoint_path_count 1]]
}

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

proc timing_summary {label} {
  lassign [worst_path max slow] setup setup_end
  lassign [worst_path min fast] hold hold_end
  set slew [llength [lsort -unique [dict keys [slew_violators]]]]
  puts [format "eco: %-7s setup SS %8.1f ps (%d endpoints)  %s" $label $setup [failing max slow] $setup_end]
  puts [format "eco: %-7s hold FF  %8.1f ps (%d endpoints)  %s" $label $hold [failing min fast] $hold_end]
  puts [format "eco: %-7s slew violations %d" $label $slew]
  report_tns -digits 1
}

timing_summary before
report_check_types -max_slew -violators
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 1
step "timed"

# ----------------------------------------------------------------------------
# State before the edits
# ----------------------------------------------------------------------------

remove_fillers

# Each instance's master, location and orientation, and each net's pins,
# without the fill cells, so that the nets to route again can be found
# after the edits.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

array set before_inst {}
foreach inst [$block getInsts] {
  set before_inst([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
array set before_net {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    set before_net([$net getName]) [net_pins $net]
  }
}
step "state saved"

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

source $::env(FASTROUTE_TCL)
source [file join [file dirname [file normalize [info script]]] grt_layers.tcl]
global_route -start_incremental

repair_design -slew_margin $slew_margin
timing_summary design

# Pins that repair_design leaves over the limit: their drivers are upsized
# one drive step a pass, within the same function and threshold voltage.
proc allowed {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return 1
}

foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {[regexp {^(.+)x([0-9]+)(p([0-9]+))?(f?)_(ASAP7_75t_[A-Z]+)$} $name -> stem whole - fraction - vt]} {
      set drive [expr {$whole + ($fraction eq "" ? 0 : "0.$fraction")}]
      lappend family($stem/$vt) [list $drive $name]
    }
  }
}

# Scan flops are on the dont-use list themselves, so a family already on
# it may still step up within itself.
proc larger_master {name} {
  set any [expr {![allowed $name]}]
  if {![regexp {^(.+)x([0-9]+)(p([0-9]+))?(f?)_(ASAP7_75t_[A-Z]+)$} $name -> stem whole - fraction - vt]} {
    return ""
  }
  set drive [expr {$whole + ($fraction eq "" ? 0 : "0.$fraction")}]
  foreach candidate [lsort -real -index 0 $::family($stem/$vt)] {
    lassign $candidate size master
    if {$size > $drive && ($any || [allowed $master])} {
      return $master
    }
  }
  return ""
}

for {set pass 1} {$pass <= 4} {incr pass} {
  set drivers [dict create]
  foreach {pin slack} [slew_violators] {
    set net [get_nets -of_objects [get_pins $pin]]
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
      set cell [get_cells -of_objects $driver]
      dict set drivers [get_full_name $cell] $cell
    }
  }
  set changed 0
  dict for {name cell} $drivers {
    set inst [sta::sta_to_db_inst $cell]
    set master [larger_master [[$inst getMaster] getName]]
    if {$master eq ""} {
      puts "eco: no larger cell for $name ([[$inst getMaster] getName])"
      continue
    }
    puts "eco: $name [[$inst getMaster] getName] -> $master"
    replace_cell $cell $master
    incr changed
  }
  puts "eco: slew pass $pass, [dict size $drivers] drivers, $changed upsized"
  if {$changed == 0} {
    break
  }
}
step "slew repaired"

repair_timing -setup -setup_margin $setup_margin -repair_tns 100
timing_summary setup
step "setup repaired"

repair_timing -hold -hold_margin $hold_margin -setup_margin 0
timing_summary hold
step "hold repaired"

# ----------------------------------------------------------------------------
# Placement of the new and resized cells
# ----------------------------------------------------------------------------

# Unchanged cells are locked, so only new and resized cells move; their
# status is given back afterwards.
set new_cells     {}
set resized_cells {}
set locked        {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before_inst($name)]} {
    lappend new_cells $name
    continue
  }
  if {[lindex $before_inst($name) 0] ne [[$inst getMaster] getName]} {
    lappend resized_cells $name
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set removed_cells 0
foreach name [array names before_inst] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed_cells
  }
}
puts "eco: [llength $new_cells] cells added, [llength $resized_cells] resized, $removed_cells removed"

detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
step "placed"

# ----------------------------------------------------------------------------
# Nets to route again
# ----------------------------------------------------------------------------

# A net is routed again when it touches a cell that is new, resized or
# moved, or when its pins differ from before the edits.
set dirty [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before_inst($name)]} {
    lassign $before_inst($name) master location orient
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]
        && $orient eq [$inst getOrient]} {
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set dirty [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![info exists before_net($name)] || $before_net($name) ne [net_pins $net]} {
    dict set dirty $name $net
  }
}
set wires 0
dict for {name net} $dirty {
  puts "eco: route again $name"
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr wires
  }
}
puts "eco: [dict size $dirty] nets to route again, $wires wires removed"
step "nets cleared"

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

global_route -end_incremental
step "global routed"

set route_arguments [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt \
                          -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1]

# An ECO pass can stop on a pin without an access point (DRT-1231), kept
# from the pass by the routes left around it. The wires of every net on the
# pin's instance and on instances within 1 um of it are removed, and the
# router runs again. Each stop is found in this run's own log.
proc clear_around {iterm} {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu 1.0]
  set box [[$iterm getInst] getBBox]
  set cleared 0
  foreach inst [$block getInsts] {
    set other [$inst getBBox]
    if {[$other xMax] < [$box xMin] - $reach || [$other xMin] > [$box xMax] + $reach ||
        [$other yMax] < [$box yMin] - $reach || [$other yMin] > [$box yMax] + $reach} {
      continue
    }
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
  }
  return $cleared
}

set seen 0
for {set attempt 1} {$attempt <= 6} {incr attempt} {
  if {![catch {detailed_route {*}$route_arguments} message]} {
    break
  }
  puts "eco: detailed_route stopped: $message"
  if {$attempt == 6 || ![string match *1231* $message]} {
    error $message
  }
  set log [open $::env(DMC_ECO_LOG)]
  set lines [split [read $log] \n]
  close $log
  set stops [lsearch -all -inline [lrange $lines $seen end] {*DRT-1231*}]
  set seen [llength $lines]
  set cleared 0
  foreach line $stops {
    if {![regexp {Pin (\S+) does not} $line -> pin]} {
      continue
    }
    regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "DRT-1231 names $pin, not found"
    }
    incr cleared [clear_around [$inst findITerm $pin_name]]
    puts "eco: cleared around $pin"
  }
  if {$cleared == 0} {
    error "no wire to clear for the DRT-1231 stops"
  }
  puts "eco: $cleared more nets to route"
}
step "detailed routed"

# ----------------------------------------------------------------------------
# Fill and save
# ----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db  $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
step "written"

# ----------------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------------

# The same via resistances as the final report (final_rc.tcl) and the
# platform's extraction rules.
source $::env(PRE_FINAL_REPORT_TCL)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_1_fill.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_1_fill.spef
}
timing_summary after
report_check_types -max_slew -violators
step "extracted"
