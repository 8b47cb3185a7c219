# ============================================================================
# check.tcl : routed layout against outline, utilization and pin targets
# ============================================================================

set failures 0

proc verdict {ok message} {
  if {$ok} {
    puts "pass  $message"
  } else {
    puts "FAIL  $message"
    incr ::failures
  }
}

proc some {names} {
  return "[llength $names]: [lrange $names 0 4][expr {[llength $names] > 5 ? " ..." : ""}]"
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

set layout $::env(DMC_LAYOUT)
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  set lefs $::env(FLOW_HOME)/platforms/asap7/lef
  read_lef $lefs/asap7_tech_1x_201209.lef
  foreach lef [list {*}[glob $lefs/asap7sc7p5t_28_*_1x_220121a.lef] $lefs/fakeregfile_64x64.lef $lefs/fakeregfile_128x64.lef] {
    read_lef $lef
  }
  read_def $layout
}

set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]
puts "layout $layout"

# ----------------------------------------------------------------------------
# Cell areas
# ----------------------------------------------------------------------------

# Filler and decap cells close the rows after routing and are left out.
# Taps and macros count, as in the outline's sizing.
set area [dict create cells 0.0 taps 0.0 macros 0.0 fill 0.0]
set count [dict create cells 0 slvt 0 lvt 0 rvt 0 fill 0]
set slvt_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set size   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    dict set area macros [expr {[dict get $area macros] + $size}]
  } elseif {[regexp {^(FILLER|DECAP)} $name]} {
    dict set area fill [expr {[dict get $area fill] + $size}]
    dict incr count fill
  } elseif {[regexp {^TAPCELL} $name]} {
    dict set area taps [expr {[dict get $area taps] + $size}]
  } else {
    dict set area cells [expr {[dict get $area cells] + $size}]
    dict incr count cells
    switch -regexp -- $name {
      {_SL$}  { dict incr count slvt; set slvt_area [expr {$slvt_area + $size}] }
      {_L$}   { dict incr count lvt }
      {_R$}   { dict incr count rvt }
    }
  }
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used      [expr {[dict get $area cells] + [dict get $area taps] + [dict get $area macros]}]
set utilization [expr {100.0 * $used / $core_area}]
puts [format "area  cells %.1f  taps %.1f  macros %.1f  (fill and decap %.1f, %d cells, left out)  core %.1f um2" \
  [dict get $area cells] [dict get $area taps] [dict get $area macros] [dict get $area fill] [dict get $count fill] $core_area]
verdict [expr {$utilization >= 45.0 && $utilization <= 60.0}] \
  [format "utilization %.1f%% (cells, taps and macros over the whole core), planned 52%%, within 45 to 60%%" $utilization]

# ----------------------------------------------------------------------------
# Threshold flavours
# ----------------------------------------------------------------------------

set cells [dict get $count cells]
set slvt_share [expr {$cells ? 100.0 * [dict get $count slvt] / $cells : 100.0}]
puts [format "cells  %d standard cells: %d LVT, %d RVT, %d SLVT (%.1f%% of their area)" $cells \
  [dict get $count lvt] [dict get $count rvt] [dict get $count slvt] \
  [expr {[dict get $area cells] > 0 ? 100.0 * $slvt_area / [dict get $area cells] : 0.0}]]
verdict [expr {$cells > 0 && $slvt_share <= 25.0}] \
  [format "SLVT %.1f%% of standard cells by count (taps, fill and decap left out), at most 25%%" $slvt_share]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set width  [um [$die dx]]
set height [um [$die dy]]
set ratio  [expr {$width / $height}]
verdict [expr {$ratio >= 1.4 && $ratio <= 1.6}] \
  [format "die %.2f by %.2f um, %.3f:1 with the long side west to east, within 1.4 to 1.6" $width $height $ratio]

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------

set rules {
  {^(mesh_|busy_)}          west
  {^(nclk|nrst_n)$}         west
  {^dfi_}                   east
  {^(mclk|mrst_n)$}         east
  {^(scan_|test_)}          north
}

set sides [dict create west 0 east 0 north 0]
set misplaced {}
set unruled {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set side ""
  foreach {pattern edge} $rules {
    if {[regexp $pattern $name]} {
      set side $edge
      break
    }
  }
  if {$side eq ""} {
    lappend unruled $name
    continue
  }

  # Every shape of every pin must touch its own edge
  set bpins [$bterm getBPins]
  set on_side [expr {[llength $bpins] > 0}]
  foreach bpin $bpins {
    if {[$bpin getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
      set on_side 0
    }
    foreach box [$bpin getBoxes] {
      set touches [switch $side {
        west  { expr {[$box xMin] == [$die xMin]} }
        east  { expr {[$box xMax] == [$die xMax]} }
        north { expr {[$box yMax] == [$die yMax]} }
      }]
      if {!$touches} {
        set on_side 0
      }
    }
  }
  if {$on_side} {
    dict incr sides $side
  } else {
    lappend misplaced "$name (not $side)"
  }
}
verdict [expr {[llength $unruled] == 0}] "every signal pin has a side ([some $unruled] without one)"
verdict [expr {[llength $misplaced] == 0}] \
  "pins on their edges: [dict get $sides west] west, [dict get $sides east] east, [dict get $sides north] north (misplaced [some $misplaced])"

# ----------------------------------------------------------------------------
# Published pin positions
# ----------------------------------------------------------------------------

# doc/pinout_table.rst gives each pin or run of bus bits with its edge,
# layer and position. A single pin must sit at its position, and a run's
# first and last bits at its two ends with the bits between in order.
set table [open doc/pinout_table.rst]
set published [dict create]
while {[gets $table line] >= 0} {
  if {![regexp {^(west|east|north|south)\s+``([^`]+)``\s+\S+\s+(\S+)\s+([0-9.]+)(?: to ([0-9.]+))?\s*$} \
          $line -> edge pins layer from to]} {
    continue
  }
  if {$to eq ""} {
    set to $from
  }
  if {[regexp {^(.*)\[([0-9]+):([0-9]+)\]$} $pins -> bus last first]} {
    for {set bit $first} {$bit <= $last} {incr bit} {
      set at [expr {$bit == $first ? $from : ($bit == $last ? $to : "")}]
      dict set published "$bus\[$bit\]" [list $edge $layer $at $from $to [expr {$bit - $first}]]
    }
  } else {
    dict set published $pins [list $edge $layer $from $from $to 0]
  }
}
close $table

set moved {}
set previous [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $published $name]} {
    lappend moved "$name (not published)"
    continue
  }
  lassign [dict get $published $name] edge layer at from to index
  set box [$bterm getBBox]
  set pin_edge [expr {[$box xMin] <= [$die xMin] ? "west" : ([$box xMax] >= [$die xMax] ? "east" :
                      ([$box yMax] >= [$die yMax] ? "north" : "south"))}]
  set along [um [expr {$edge in {west east} ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]]
  set pin_layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  set low  [expr {min($from, $to) - 0.0005}]
  set high [expr {max($from, $to) + 0.0005}]
  if {$pin_edge ne $edge || $pin_layer ne $layer || $along < $low || $along > $high || ($at ne "" && abs($along - $at) > 0.0005)} {
    lappend moved [format "%s (%s %s %.3f, published %s %s %s)" $name $pin_edge $pin_layer $along $edge $layer \
                     [expr {$at eq "" ? "$from to $to" : $at}]]
  }
  if {[regexp {^(.*)\[[0-9]+\]$} $name -> bus]} {
    dict lappend previous "$bus $from" [list $index $along]
  }
}
dict for {name entry} $published {
  if {[$block findBTerm $name] eq "NULL"} {
    lappend moved "$name (published, not in the layout)"
  }
}
dict for {run bits} $previous {
  set ordered [lsort -integer -index 0 $bits]
  set alongs [lmap bit $ordered {lindex $bit 1}]
  if {$alongs ne [lsort -real -increasing $alongs] && $alongs ne [lsort -real -decreasing $alongs]} {
    lappend moved "[lindex $run 0] (bits out of order)"
  }
}
verdict [expr {[llength $moved] == 0 && [dict size $published] > 0}] \
  "pins at their published positions: [dict size $published] in doc/pinout_table.rst (moved [some $moved])"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts [format "figure utilization %.1f slvt %.1f ratio %.3f pins %d" $utilization $slvt_share $ratio \
  [expr {[dict get $sides west] + [dict get $sides east] + [dict get $sides north]}]]
if {$failures} {
  puts "layout check: $failures failed"
  exit 1
}
puts "layout check: all passed"
