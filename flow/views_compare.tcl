# ============================================================================
# views_compare.tcl : hand-off views against the signed-off layout
# ============================================================================

read_db $::env(DMC_LAYOUT)

set views  $::env(DMC_VIEWS)
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set failed 0

proc judge {item ok text} {
  if {$ok} {
    puts [format "pass  %-22s %s" $item $text]
  } else {
    puts [format "FAIL  %-22s %s" $item $text]
    incr ::failed
  }
}

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc shape {layer x1 y1 x2 y2} {
  format "%s %.4f %.4f %.4f %.4f" $layer $x1 $y1 $x2 $y2
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

set lef_pins [dict create]
set lef_blocked {}
set section {}
foreach line [split [read_text $views/dmc.lef] \n] {
  if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height]} {
    set lef_size [format "%.4f %.4f" $width $height]
  } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
    set section pin
    set pin $name
    dict set lef_pins $pin {}
  } elseif {[regexp {^\s*OBS\s*$} $line]} {
    set section obs
  } elseif {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    if {$section eq "obs"} {
      lappend lef_blocked $layer
    }
  } elseif {$section eq "pin" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
    dict lappend lef_pins $pin [shape $layer $x1 $y1 $x2 $y2]
  }
}

set die [$block getDieArea]
set db_size [format "%.4f %.4f" [expr {[$die dx] / double($micron)}] [expr {[$die dy] / double($micron)}]]
judge lef_outline [expr {[info exists lef_size] && $lef_size eq $db_size}] \
  "LEF [expr {[info exists lef_size] ? $lef_size : {none}}] um, database $db_size um"

set db_pins [dict create]
set db_signal 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr db_signal
  }
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [shape [[$box getTechLayer] getName] \
        [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}] \
        [expr {[$box xMax] / double($micron)}] [expr {[$box yMax] / double($micron)}]]
    }
  }
  dict set db_pins [$bterm getName] [lsort $shapes]
}

set lef_signal [llength [lsearch -all -not -regexp [dict keys $lef_pins] {^(VDD|VSS)$}]]
judge lef_pin_count [expr {[dict size $lef_pins] == [dict size $db_pins] && $lef_signal == $db_signal}] \
  "LEF [dict size $lef_pins] pins ($lef_signal signal), database [dict size $db_pins] ($db_signal signal)"

set moved {}
set shapes_compared 0
dict for {name shapes} $db_pins {
  incr shapes_compared [llength $shapes]
  if {![dict exists $lef_pins $name] || [lsort [dict get $lef_pins $name]] ne $shapes} {
    lappend moved $name
  }
}
judge lef_pin_shapes [expr {![llength $moved]}] \
  "$shapes_compared shapes of [dict size $db_pins] pins by layer and rectangle, [llength $moved] differ [lrange $moved 0 4]"

set wanted {M1 M2 M3 M4 M5 M6 M7}
judge lef_blockages [expr {[lsort $lef_blocked] eq [lsort $wanted]}] \
  "blocked layers $lef_blocked"

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

set total 0
set physical 0
set kinds [dict create]
foreach inst [$block getInsts] {
  incr total
  set master [$inst getMaster]
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signal 1
      break
    }
  }
  if {!$signal} {
    incr physical
    regexp {^([A-Z]+)} [$master getName] -> kind
    dict incr kinds $kind
  }
}

# write_verilog puts each instance on a line of its own, starting with
# one space, the master and the instance name.
set instance {^ [A-Za-z_][A-Za-z0-9_]* (\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(}
set logical [regexp -all -line $instance [read_text $views/dmc.v]]
set with_supply [regexp -all -line $instance [read_text $views/dmc_pg.v]]

judge netlist_cells [expr {$logical == $total - $physical}] \
  "dmc.v $logical instances, database [expr {$total - $physical}] with a signal pin"
judge netlist_pg_cells [expr {$with_supply == $total}] \
  "dmc_pg.v $with_supply instances, database $total"
puts "      physical-only cells    [lsort -stride 2 $kinds]"

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The flow's own extraction of the layout, apart from the date line
proc same_spef {path reference} {
  set first  [open $path]
  set second [open $reference]
  fconfigure $first  -translation binary
  fconfigure $second -translation binary
  set same 1
  for {set line 0} {$line < 6} {incr line} {
    set one [gets $first]
    set two [gets $second]
    if {$one ne $two && ![string match {\*DATE*} $one]} {
      set same 0
    }
  }
  while {$same} {
    set one [read $first  4000000]
    set two [read $second 4000000]
    if {$one ne $two} {
      set same 0
    }
    if {$one eq ""} {
      break
    }
  }
  close $first
  close $second
  return $same
}

set reference $::env(DMC_FLOW_SPEF)
if {![file exists $reference]} {
  judge spef 0 "$reference is missing"
} else {
  foreach corner {SS TT FF} {
    judge spef_$corner [same_spef $views/dmc_$corner.spef $reference] \
      "dmc_$corner.spef against [file tail $reference], date line aside"
  }
}

# ----------------------------------------------------------------------------
# Clock-to-output
# ----------------------------------------------------------------------------

# The model's arc from mclk against the path to the same port in the
# session that wrote the model. The model is timed without the derates and
# without the output load, and its table counts the whole net, so it is
# read at the set_load of every output plus its own pin capacitance and
# compared with the path reported without derates.
set port $::env(DMC_PORT)
if {![regexp -line {^set_load\s+([0-9.]+)} [read_text constraints/ports.sdc] -> load]} {
  error "constraints/ports.sdc sets no output load"
}

proc table_at {text table load} {
  set pattern [string cat $table {\([^)]*\)\s*\x7b\s*index_1\("([^"]*)"\);\s*values\("([^"]*)"\)}]
  if {![regexp $pattern $text -> index values]} {
    error "no $table table"
  }
  set index  [split [string map {" " ""} $index] ,]
  set values [split [string map {" " ""} $values] ,]
  set last [expr {[llength $index] - 2}]
  for {set point 0} {$point < $last && $load > [lindex $index [expr {$point + 1}]]} {incr point} {}
  set x1 [lindex $index $point]
  set x2 [lindex $index [expr {$point + 1}]]
  set y1 [lindex $values $point]
  set y2 [lindex $values [expr {$point + 1}]]
  expr {$y1 + ($y2 - $y1) * ($load - $x1) / ($x2 - $x1)}
}

proc arrival {text type} {
  set found {}
  foreach section [split [regsub -all {Startpoint:} $text "\x01Startpoint:"] "\x01"] {
    if {[string first "Endpoint: $::port " $section] >= 0
        && [regexp "Path Type: $type\n" $section]
        && [regexp -line {^\s*(-?[0-9.]+)\s+data arrival time} $section -> time]} {
      set found $time
    }
  }
  if {$found eq ""} {
    error "no $type path to $::port"
  }
  return $found
}

foreach corner {SS TT FF} {
  set liberty $views/dmc_${corner}_func.lib
  set text [read_text $liberty]
  set start [string first "pin(\"$port\")" $text]
  if {$start < 0} {
    error "$liberty has no pin $port"
  }
  set end [string first "pin(" $text [expr {$start + 4}]]
  set arc [string range $text $start $end]
  if {![regexp {related_pin : "mclk"} $arc] || ![regexp {capacitance : ([0-9.]+);} $arc -> own]} {
    error "$liberty has no arc from mclk to $port"
  }
  set net   [expr {$load + $own}]
  set rise  [table_at $arc cell_rise $net]
  set fall  [table_at $arc cell_fall $net]
  set model [expr {max($rise, $fall)}]

  set log [read_text $views/logs/timing_${corner}_func.log]
  set split [string first "views: without derates" $log]
  if {$split < 0} {
    error "timing_${corner}_func.log has no report without derates"
  }
  set plain   [arrival [string range $log $split end] max]
  set late    [arrival [string range $log 0 $split] max]
  set early   [arrival [string range $log 0 $split] min]
  judge clock_to_output_$corner [expr {abs($model - $plain) <= max(0.5, 0.01 * $plain)}] \
    [format "%s at %.2f fF: model %.1f ps, own report %.1f ps without derates, %.1f late and %.1f early with them" \
       $port $net $model $plain $late $early]
}

puts "views_compare: $failed failed"
exit [expr {$failed ? 1 : 0}]
