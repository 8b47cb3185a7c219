# ============================================================================
# eco.tcl : routed ECO on the routed layout
# ============================================================================

set start [clock seconds]

proc step {name} {
  puts [format "eco: %-28s %6d s" $name [expr {[clock seconds] - $::start}]]
}

# ----------------------------------------------------------------------------
# Libraries, layout, constraints and parasitics
# ----------------------------------------------------------------------------

# The flow's corners (slow, fast) and typical, at which the specification
# holds the clock slew. The typical Liberty files are the slow ones' TT
# twins in the kit; a corner-free file (the register files) is read as is.
proc typical_lib {lib} {
  set name [string map {_SS_ _TT_} [file tail $lib]]
  if {$name eq [file tail $lib]} {
    return $lib
  }
  foreach candidate [list [file join [file dirname $lib] $name] \
                          [file join $::env(PLATFORM_DIR) lib NLDM $name] \
                          [file join $::env(PLATFORM_DIR) lib NLDM $name.gz] \
                          [file join $::env(PLATFORM_DIR) lib NLDM [string map {.lib.gz .lib} $name]]] {
    if {[file exists $candidate]} {
      return $candidate
    }
  }
  error "eco: no TT twin of $lib"
}

set eco_corners [concat $::env(CORNERS) typical]
define_corners {*}$eco_corners
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner typical [typical_lib $lib]
}
read_db $::env(DMC_LAYOUT)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(DMC_FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

foreach corner $eco_corners {
  read_spef -corner $corner $::env(DMC_SPEF)
}
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
step "loaded"

# ----------------------------------------------------------------------------
# Timing before the change
# ----------------------------------------------------------------------------

proc worst_slack {delay corner} {
  set path [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack] 0]
  return [get_property $path slack]
}

puts [format "eco: before  setup SS %.1f ps, hold FF %.1f ps" [worst_slack max slow] [worst_slack min fast]]
report_check_types -max_slew -corner slow
report_check_types -max_slew -corner fast

# ----------------------------------------------------------------------------
# State before the change
# ----------------------------------------------------------------------------

remove_fillers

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

source $::env(FASTROUTE_TCL)
source [file join [file dirname [file normalize [info script]]] grt_layers.tcl]
global_route -start_incremental

# ----------------------------------------------------------------------------
# Change: nets near the slew limits
# ----------------------------------------------------------------------------

# The specification limits the slew to 320 ps at every pin and to 60 ps at
# every clock pin, the latter at TT. The stage changes every net that has a
# pin within 10% of either limit in this view, so that the layout keeps a
# margin against sign-off's own extraction. The limits below are set only in
# this session, after its SDC was written, and in the Liberty time unit (ps).
set slew_limit       320.0
set clock_slew_limit  60.0
set margin            0.9
set logic_limit [expr {$margin * $slew_limit}]
set clock_limit [expr {$margin * $clock_slew_limit}]
set_max_transition $logic_limit [current_design]

# Pins over the limits at one corner, as {pin limit slew} triples. The worst
# pin of the corner is read as well, so that a report the parser does not
# understand stops the stage instead of reading as no pin over.
proc over_limit {corner} {
  sta::redirect_string_begin
  report_check_types -max_slew -corner $corner
  set text [sta::redirect_string_end]
  if {![regexp -line {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((VIOLATED|MET)\)} $text -> worst_pin - - - state]} {
    error "eco: no worst slew pin at $corner in\n$text"
  }
  sta::redirect_string_begin
  report_check_types -max_slew -corner $corner -violators -format end
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \(VIOLATED\)} $line -> pin limit slew slack]} {
      if {abs($limit - [set_limit]) > 0.01} {
        error "eco: limit $limit on $pin is not the [set_limit] set (time unit?)"
      }
      lappend pins $pin $limit $slew
    }
  }
  if {$state eq "VIOLATED" && [llength $pins] == 0} {
    error "eco: $worst_pin is over its limit at $corner, but no violator was read"
  }
  puts "eco: $corner, [expr {[llength $pins] / 3}] pins over the limits"
  return $pins
}

# The logic limit applies at every corner. The clock limit is then set on
# the whole design at TT, and of the pins over it only the clock pins of
# registers and register files count, as in the specification; the tree's
# own buffer inputs are not held to it.
set limit_now $logic_limit
proc set_limit {} {
  return $::limit_now
}
set logic_nets [dict create]
foreach corner $eco_corners {
  foreach {name limit slew} [over_limit $corner] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      puts "eco: left as it is: port $name, $slew ps at $corner"
      continue
    }
    set net [get_full_name [get_nets -of_objects $pin]]
    puts [format "eco: %s %.1f ps at %s (limit %.0f), net %s" $name $slew $corner $limit $net]
    if {![dict exists $logic_nets $net] || $slew > [dict get $logic_nets $net]} {
      dict set logic_nets $net $slew
    }
  }
}

set limit_now $clock_limit
set_max_transition $clock_limit [current_design]
set sink_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set sink_pins [get_full_name $pin] 1
}
set clock_nets [dict create]
set clock_pins 0
foreach {name limit slew} [over_limit typical] {
  if {![dict exists $sink_pins $name]} {
    continue
  }
  set pin [get_pins $name]
  incr clock_pins
  set net [get_full_name [get_nets -of_objects $pin]]
  puts [format "eco: clock pin %s %.1f ps at typical (limit %.0f), net %s" $name $slew $limit $net]
  dict set clock_nets $net 1
}
puts "eco: $clock_pins register clock pins over $clock_limit ps at typical, on [dict size $clock_nets] nets"
set_max_transition $slew_limit [current_design]

proc load_locations {net} {
  set loads {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set box [$inst getBBox]
    lappend loads [list [get_full_name $pin] [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                     [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] [$inst getName]]
  }
  return $loads
}

proc centre {loads} {
  set sum_x 0.0
  set sum_y 0.0
  foreach load $loads {
    set sum_x [expr {$sum_x + [lindex $load 1]}]
    set sum_y [expr {$sum_y + [lindex $load 2]}]
  }
  return [list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
}

# A logic net is split: its loads are sorted along the longer side of their
# bounding box and cut into slices of at most 13, and each slice gets a
# buffer at its centre, so that the driver sees only buffer inputs and each
# buffer a short wire. A net whose worst path has less than 40 ps of setup
# slack at SS is left as it is, since the buffer adds a stage, unless the
# net is wire-limited (its worst load slew over three times its driver's).
# There the buffers take more delay out of the wire and the loads than they
# add: on full-7 a BUFx10 drove 30 loads over 45 um with 36 ps at its
# output and 321 ps at the far loads, and one load buffer on the worst path
# took 171 ps.
set buffer_cell   BUFx4f_ASAP7_75t_L
set slice_size    13
set slack_needed  40.0
set split_index   0
set wire_ratio    3.0
dict for {name worst_slew} $logic_nets {
  set net [get_nets $name]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {$driver eq ""} {
    puts "eco: left as it is: net $name has no driving cell pin"
    continue
  }
  set slack [get_property $driver slack_max]
  set driver_slew [get_property $driver slew_max]
  if {![string is double -strict $driver_slew]} {
    error "eco: no slew at the driver [get_full_name $driver] of $name"
  }
  set wire_limited [expr {$worst_slew > $wire_ratio * $driver_slew}]
  if {[string is double -strict $slack] && $slack < $slack_needed && !$wire_limited} {
    puts [format "eco: left as it is: net %s, setup slack %.1f ps through %s, %.1f ps at the driver and %.1f at the worst load" \
      $name $slack [get_full_name $driver] $driver_slew $worst_slew]
    continue
  }
  puts [format "eco: net %s: %.1f ps at the driver %s, %.1f at the worst load" $name $driver_slew [get_full_name $driver] $worst_slew]
  set loads [load_locations $net]
  set xs [lsort -real [lmap load $loads {lindex $load 1}]]
  set ys [lsort -real [lmap load $loads {lindex $load 2}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] > [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set loads [lsort -real -index $axis $loads]
  set slices [expr {([llength $loads] + $slice_size - 1) / $slice_size}]
  set per_slice [expr {([llength $loads] + $slices - 1) / $slices}]
  puts "eco: net $name, driver [get_full_name $driver], [llength $loads] loads in $slices slices, setup slack $slack ps"
  for {set index 0} {$index < $slices} {incr index} {
    set slice [lrange $loads [expr {$index * $per_slice}] [expr {($index + 1) * $per_slice - 1}]]
    set location [centre $slice]
    insert_buffer -buffer_cell $buffer_cell \
      -load_pins [get_pins [lmap load $slice {lindex $load 0}]] \
      -location $location -buffer_name eco_slew_$split_index -net_name eco_slew_$split_index
    puts [format "eco: eco_slew_%d at (%.2f, %.2f), %d loads" $split_index {*}$location [llength $slice]]
    incr split_index
  }
}

# A clock net is wire-limited where its driver stands away from its sinks
# (on full-6 a gated-clock buffer that the tree builder placed 25 to 35 um
# from the nine registers it drives, beside a balancing load). Its register
# sinks get a buffer of the driver's own cell at their centre, so that the
# long wire ends at one buffer input and the sinks hang on a short net. The
# driver keeps its place and its balancing loads (clkload*). Moving the
# driver instead (tried on eco-2) rerouted the net above it across the
# block and left spacing and short violations against held wires on M4 and
# M6. A driver that is not a buffer or inverter, a clock controller's cell,
# or a driver within 5 um of that centre is left as it is.
set moved_cells {}
set clock_index 0
dict for {name -} $clock_nets {
  set net [get_nets $name]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {$driver eq ""} {
    puts "eco: left as it is: clock net $name has no driving cell pin"
    continue
  }
  set inst [[sta::sta_to_db_pin $driver] getInst]
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUF|INV)} $master] || [regexp {clk_occ} [$inst getName]]} {
    puts "eco: left as it is: clock net $name, driver [$inst getName] ($master)"
    continue
  }
  set sinks {}
  foreach load [load_locations $net] {
    if {![string match clkload* [lindex $load 3]]} {
      lappend sinks $load
    }
  }
  lassign [centre $sinks] x y
  set box [$inst getBBox]
  set from_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set from_y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {hypot($x - $from_x, $y - $from_y) < 5.0} {
    puts [format "eco: left as it is: clock net %s, driver within 5 um of its sinks' centre" $name]
    continue
  }
  set buffer_master [regsub {^INV} $master BUF]
  insert_buffer -buffer_cell $buffer_master \
    -load_pins [get_pins [lmap load $sinks {lindex $load 0}]] \
    -location [list $x $y] -buffer_name eco_clock_$clock_index -net_name eco_clock_$clock_index
  puts [format "eco: clock net %s: eco_clock_%d (%s) at (%.2f, %.2f) for %d sinks, driver %s at (%.2f, %.2f)" \
          $name $clock_index $buffer_master $x $y [llength $sinks] [$inst getName] $from_x $from_y]
  incr clock_index
}

if {$split_index == 0 && $clock_index == 0} {
  puts "eco: nothing to change, the layout is written as it was read"
  filler_placement $::env(FILL_CELLS)
  global_connect
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  step "written"
  exit
}
step "changed"

# ----------------------------------------------------------------------------
# Placement of the changed cells
# ----------------------------------------------------------------------------

# Unchanged cells are locked, so that only new, resized and moved cells
# move.
set new_cells     {}
set resized_cells {}
set locked        {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {$name in $moved_cells} {
    continue
  }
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
puts "eco: [llength $new_cells] cells added, [llength $resized_cells] resized, [llength $moved_cells] moved"

detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach name [concat $new_cells $resized_cells $moved_cells] {
  lassign [[$block findInst $name] getLocation] x y
  puts [format "eco: %s placed at (%.3f, %.3f)" $name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
step "placed"

# ----------------------------------------------------------------------------
# Nets to route again
# ----------------------------------------------------------------------------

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
# Nets named in flow/eco_reroute.txt are routed again too, so that the router
# reads them as its own rather than as held shapes. It lists the two nets
# of the corner spacing violation on M4 that sign-off's routing check found
# on full-8 after this stage (net13875, routed again here beside the held
# net11661; the router had reported 0 violations, since it does not judge
# that rule against held shapes).
set reroute_file [file join [file dirname [info script]] eco_reroute.txt]
if {[file exists $reroute_file]} {
  set handle [open $reroute_file]
  foreach line [split [read $handle] \n] {
    set name [string trim $line]
    if {$name eq "" || [string index $name 0] eq "#"} {
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: $reroute_file names $name, which is not a net of this layout"
    }
    dict set dirty $name $net
  }
  close $handle
}

set wires 0
dict for {name net} $dirty {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr wires
  }
  puts "eco: route again $name"
}
puts "eco: [dict size $dirty] nets to route again, $wires wires removed"

global_route -end_incremental
step "global routed"

# ----------------------------------------------------------------------------
# Wires held
# ----------------------------------------------------------------------------

# The router reads every net that keeps its wire as its own, and on this
# block a routed ECO then costs a full first pass (37 GB at 4 threads and
# 20% of pass 0 before it was stopped). Every other signal net is therefore
# made special for the route, with its wire copied as special wires, which
# the router only avoids and which pin access skips. The copies are removed
# afterwards, and the nets' own wires are never changed.
set decoder [odb::dbWireDecoder]

proc hold_wire {net} {
  set swire [odb::dbSWire_create $net ROUTED]
  set decoder $::decoder
  $decoder begin [$net getWire]
  set layer ""
  set width 0
  set previous {}
  set last {}
  set shapes 0
  while {[set op [$decoder next]] != 12} {
    switch -- $op {
      0 - 1 - 2 - 3 {
        set layer [$decoder getLayer]
        set width [$layer getWidth]
        set previous {}
      }
      4 - 5 {
        set point [$decoder getPoint]
        if {[llength $point] == 2} {
          lappend point [expr {$width / 2}]
        }
        if {[llength $previous] == 3} {
          lassign $previous x1 y1 e1
          lassign $point x2 y2 e2
          if {$x1 > $x2 || $y1 > $y2} {
            lassign [list $x2 $y2 $e2 $x1 $y1 $e1] x1 y1 e1 x2 y2 e2
          }
          set half [expr {$width / 2}]
          if {$y1 == $y2} {
            odb::dbSBox_create $swire $layer [expr {$x1 - $e1}] [expr {$y1 - $half}] \
              [expr {$x2 + $e2}] [expr {$y1 - $half + $width}] STRIPE $::odb::dbSBox_HORIZONTAL
          } else {
            odb::dbSBox_create $swire $layer [expr {$x1 - $half}] [expr {$y1 - $e1}] \
              [expr {$x1 - $half + $width}] [expr {$y2 + $e2}] STRIPE $::odb::dbSBox_VERTICAL
          }
          incr shapes
        }
        set previous $point
        set last $point
      }
      6 - 7 {
        set via [expr {$op == 7 ? [$decoder getTechVia] : [$decoder getVia]}]
        lassign [expr {[llength $previous] ? $previous : $last}] x y
        odb::dbSBox_create $swire $via $x $y STRIPE
        set bottom [$via getBottomLayer]
        set layer [expr {[$layer getName] eq [$bottom getName] ? [$via getTopLayer] : $bottom}]
        set width [$layer getWidth]
        set previous [list $x $y [expr {$width / 2}]]
        incr shapes
      }
      8 {
        # The decoder gives no patch offsets to Tcl: they are read from the
        # wire's own data (opcode 14 and three operands).
        if {![info exists patches]} {
          set wire [$net getWire]
          set patches {}
          for {set index 0} {$index < [$wire length]} {incr index} {
            if {([$wire getOpcode $index] & 0x1F) == 14} {
              lappend patches [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]
            }
          }
        }
        set patches [lassign $patches patch]
        lassign $patch left low right high
        lassign [expr {[llength $previous] ? $previous : $last}] x y
        set direction [expr {$right - $left >= $high - $low ? $::odb::dbSBox_HORIZONTAL : $::odb::dbSBox_VERTICAL}]
        odb::dbSBox_create $swire $layer [expr {$x + $left}] [expr {$y + $low}] \
          [expr {$x + $right}] [expr {$y + $high}] STRIPE $direction
        incr shapes
      }
      11 {
        set width [[$decoder getRule] getWidth]
      }
    }
  }
  # A wire over a changed cell on M1 or M2 would block that cell's pins,
  # which the router cannot reach past a held wire. Such a net is not held
  # but routed again.
  foreach box [$swire getWires] {
    if {![$box isVia]} {
      set layer [$box getTechLayer]
    } elseif {[$box getTechVia] ne "NULL"} {
      set layer [[$box getTechVia] getBottomLayer]
    } else {
      set layer [[$box getBlockVia] getBottomLayer]
    }
    if {[$layer getName] ni {M1 M2}} {
      continue
    }
    foreach area $::keep_out {
      lassign $area x1 y1 x2 y2
      if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
        $net destroySWires
        odb::dbWire_destroy [$net getWire]
        return -1
      }
    }
  }
  $net setSpecial

  # The router rewrites the wires of every net it reads, so the held wire
  # is detached from its net for the route.
  set ::held_wire($net) [$net getWire]
  $::held_wire($net) detach

  # The router checks every net's guide against its pins, so the guides of a
  # held net are kept aside and given back after the route.
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  set ::held_guides($net) $guides
  $net clearGuides
  return $shapes
}

set guide_box [odb::Rect]

proc release_wire {net} {
  $net destroySWires
  $net clearSpecial
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr ::rewritten
  }
  $::held_wire($net) attach $net
  foreach guide $::held_guides($net) {
    lassign $guide layer via_layer x1 y1 x2 y2 congested jumper connected
    $::guide_box init $x1 $y1 $x2 $y2
    set new [odb::dbGuide_create $net $layer $via_layer $::guide_box $congested]
    if {$jumper} {
      $new setIsJumper 1
    }
    if {$connected} {
      $new setIsConnectedToTerm 1
    }
  }
}

set keep_out {}
foreach name [concat $new_cells $resized_cells $moved_cells] {
  set box [[$block findInst $name] getBBox]
  lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set held {}
set held_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  set shapes [hold_wire $net]
  if {$shapes < 0} {
    puts "eco: route again [$net getName], over a changed cell"
    dict set dirty [$net getName] $net
    continue
  }
  incr held_shapes $shapes
  set entries($net) [$held_wire($net) length]
  lappend held $net
}
puts "eco: [llength $held] nets held, $held_shapes special shapes"
step "wires held"

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# The signed-off layout carries the access points of its own route, and new
# cells have none. With both kinds in the database the router crashed while
# writing its result (signal 11 in dbITerm::setAccessPoint), so every access
# point is cleared and found again for the pins that are routed.
set masters [dict create]
set slots 0
foreach inst [$block getInsts] {
  set slots [expr {max($slots, [$inst getPinAccessIdx] + 1)}]
  $inst setPinAccessIdx -1
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $masters {
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      for {set index 0} {$index < $slots} {incr index} {
        $mpin clearPinAccess $index
      }
    }
  }
}
foreach point [$block getAccessPoints] {
  odb::dbAccessPoint_destroy $point
}

set route_arguments [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt \
                          -output_maze $::env(RESULTS_DIR)/maze.log -droute_end_iter 20 -verbose 1]

# A net whose held wire blocks the changed ones is let go: its wire is
# removed and the router runs again. Such a net is named by a violation
# that the router cannot mend (held wires do not move), or by a pin without
# an access point (DRT-1231), as on full-2.
proc let_go {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    return 0
  }
  release_wire $net
  odb::dbWire_destroy [$net getWire]
  $net clearGuides
  dict set ::dirty $name $net
  lappend ::let_go_nets $net
  puts "eco: wire of $name removed"
  return 1
}

# A net let go has neither wire nor guides; the router stops on a net whose
# given-back guides no longer match it (DRT-0218, run eco-2). The global
# router routes it again: one of its pins is disconnected and connected
# again inside an incremental global route, which marks the net as changed.
proc guide_again {} {
  global_route -start_incremental
  foreach net $::let_go_nets {
    set iterm [lindex [$net getITerms] 0]
    $iterm disconnect
    $iterm connect $net
  }
  global_route -end_incremental
  foreach net $::let_go_nets {
    if {[llength [$net getGuides]] == 0} {
      error "eco: [$net getName] has no guides after the global route"
    }
  }
  set ::let_go_nets {}
}

set let_go_nets {}
for {set attempt 1} {$attempt <= 4} {incr attempt} {
  set failed [catch {tee -variable route_log [list detailed_route {*}$route_arguments]} message]
  set names {}
  if {$failed} {
    foreach {- pin} [regexp -all -inline {Pin (\S+) does not have access point} $route_log] {
      set pin [string map {\\ {}} $pin]
      regexp {^(.*)/([^/]+)$} $pin -> inst_name term_name
      set inst [$block findInst $inst_name]
      if {$inst ne "NULL" && [set net [[$inst findITerm $term_name] getNet]] ne "NULL"} {
        lappend names [$net getName]
      }
    }
  } else {
    set counts [regexp -all -inline {Number of violations = ([0-9]+)} $route_log]
    set violations [lindex $counts end]
    if {$violations eq ""} {
      error "eco: no violation count in the router's log"
    }
    puts "eco: route attempt $attempt, $violations violations"
    if {$violations == 0} {
      break
    }
    set report [open $::env(REPORTS_DIR)/6_eco_drc.rpt]
    foreach {- name} [regexp -all -inline {net:(\S+)} [read $report]] {
      lappend names [string map {\\ {}} $name]
    }
    close $report
  }
  set released 0
  foreach name [lsort -unique $names] {
    incr released [let_go $name]
  }
  if {$attempt == 4 || $released == 0} {
    error "eco: detailed route left [expr {$failed ? $message : "$violations violations"}]"
  }
  guide_again
  step "route attempt $attempt"
}

set open 0
dict for {name net} $dirty {
  if {[$net getWire] eq "NULL"} {
    puts "eco: $name has no wire after the route"
    incr open
  }
}
if {$open} {
  error "eco: $open of [dict size $dirty] nets routed again have no wire"
}

# Held nets get their own wires back, which must be as they were.
set rewritten 0
set kept    0
set changed 0
foreach net $held {
  if {![$net isSpecial]} {
    continue
  }
  release_wire $net
  incr kept
  if {[$net getWire] eq "NULL" || [[$net getWire] length] != $entries($net)} {
    incr changed
  }
}
puts "eco: $kept held nets given back, $changed of them changed, $rewritten router wires on them removed"
if {$changed} {
  error "eco: the route changed $changed wires it was to hold"
}
step "detailed routed"

# ----------------------------------------------------------------------------
# Fill and save
# ----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
step "written"
