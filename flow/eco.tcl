# ============================================================================
# eco.tcl : slew and DFI setup repair on the routed layout
# ============================================================================

set start [clock seconds]

proc step {name} {
  puts [format "eco: %-28s %6d s" $name [expr {[clock seconds] - $::start}]]
}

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

proc read_parasitics {slow fast} {
  read_spef -corner slow $slow
  read_spef -corner fast $fast
}
read_parasitics $::env(DMC_SPEF_DIR)/SS.spef $::env(DMC_SPEF_DIR)/FF.spef
step "loaded"

# ----------------------------------------------------------------------------
# Timing summary
# ----------------------------------------------------------------------------

proc worst_path {delay corner} {
  set path [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack] 0]
  return [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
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
  set failing [llength [find_timing_paths -path_delay max -corner slow -slack_max 0 \
                          -group_path_count 100000 -endpoint_path_count 1]]
  lassign [worst_path min fast] hold hold_end
  set slew [expr {[llength [slew_violators]] / 2}]
  puts [format "eco: %-7s setup SS %8.1f ps (%d endpoints)  %s" $label $setup $failing $setup_end]
  puts [format "eco: %-7s hold FF  %8.1f ps  %s" $label $hold $hold_end]
  puts [format "eco: %-7s slew violations %d" $label $slew]
}

timing_summary before
report_check_types -max_slew -violators
step "timed"

# ----------------------------------------------------------------------------
# Incremental routing
# ----------------------------------------------------------------------------

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# ----------------------------------------------------------------------------
# Slew repair
# ----------------------------------------------------------------------------

# Drivers of pins over the limit are upsized one drive step a pass, within
# the same function and threshold voltage.
set dont_use $::env(DONT_USE_CELLS)
proc allowed {name} {
  foreach pattern $::dont_use {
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

set resized {}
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
    lappend resized [$inst getName]
    incr changed
  }
  puts "eco: slew pass $pass, [dict size $drivers] drivers, $changed upsized"
  if {$changed == 0} {
    break
  }
}
set resized [lsort -unique $resized]
step "slew repaired"

# ----------------------------------------------------------------------------
# DFI setup repair
# ----------------------------------------------------------------------------

# The hold chains were grown on placement parasitics and left extra delay.
# One chain cell is taken out next to the register per pass while the
# predicted FF hold slack keeps the margin. A cell is counted at 40 ps,
# above its FF delay, because the routed timing here cannot see the wire
# that will join the chain again. The cell is unlinked in the database,
# because remove_buffers asks the incremental global router for a routed
# segment at the pin (GRT-0703), which this session never built.
set hold_margin 5.0
set cell_delay  40.0
set chain_cell  HB4xp67_ASAP7_75t_SL
set removed     {}
set joined      {}

proc pin_slack {pin side} {
  set slack [get_property $pin $side]
  if {$slack eq "" || $slack eq "INF"} {
    return 1e9
  }
  return [expr {$slack * 1.0}]
}

for {set pass 1} {$pass <= 8} {incr pass} {
  set endpoints {}
  foreach path [find_timing_paths -path_delay max -corner slow -slack_max 0 \
                  -group_path_count 100000 -endpoint_path_count 1] {
    lappend endpoints [get_property $path endpoint]
  }
  set chains {}
  foreach pin $endpoints {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set cell [get_cells -of_objects $driver]
    if {[get_property $cell ref_name] ne $chain_cell} {
      continue
    }
    set hold [pin_slack $pin slack_min]
    if {$hold - $cell_delay < $hold_margin} {
      puts [format "eco: %s kept, hold %.1f ps" [get_full_name $pin] $hold]
      continue
    }
    lappend chains [list $pin $cell [pin_slack $pin slack_max] $hold]
  }
  if {[llength $chains] == 0} {
    break
  }
  foreach entry $chains {
    lassign $entry pin cell setup hold
    set buffer [sta::sta_to_db_inst $cell]
    set name   [$buffer getName]
    set input  [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    if {[llength [$output getBTerms]] > 0} {
      error "$name drives a port"
    }
    foreach load [$output getITerms] {
      if {[$load getInst] ne $buffer} {
        $load disconnect
        $load connect $input
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    lappend removed $name
    lappend joined [$input getName]
    puts [format "eco: pass %d %s less %s, setup %.1f hold %.1f ps before" $pass [get_full_name $pin] $name $setup $hold]
  }
}
timing_summary edited
step "chains shortened"
puts "eco: [llength $resized] cells upsized, [llength $removed] chain cells removed"

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

array set origin {}
foreach inst [$block getInsts] {
  set origin([$inst getName]) [concat [$inst getLocation] [$inst getOrient]]
}

detailed_placement
check_placement

set dirty {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[lsearch -exact -sorted $resized $name] < 0 && [info exists origin($name)]
      && $origin($name) eq [concat [$inst getLocation] [$inst getOrient]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend dirty $net
    }
  }
}
# A joined net can be merged away again by a later pass, so it is kept by
# name until here.
foreach name $joined {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    lappend dirty $net
  }
}
set dirty [lsort -unique $dirty]
foreach net $dirty {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $dirty] nets to route again"
step "placed"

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

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_1_fill.spef
read_parasitics $::env(RESULTS_DIR)/6_1_fill.spef $::env(RESULTS_DIR)/6_1_fill.spef
timing_summary after
report_check_types -max_slew -violators
step "extracted"
