# ============================================================================
# breakdown.tcl : where the clock insertion goes, stage by stage
# ============================================================================

# A measurement, not a check: for each domain it picks the nearest and the
# farthest register clock pin and the nearest and the farthest register-file
# clock pin (by late rising arrival), walks each one's clock path back to
# the clock port, and prints one row per stage: the cell, its master, the
# fanout and pin span (half-perimeter) of the net it drives, the arrival at its input
# and at its output, and so the cell's and the wire's share.
#
#   DMC_LAYOUT DMC_MODE DMC_CORNER [DMC_SPEF]  openroad -exit breakdown.tcl

set layout $::env(DMC_LAYOUT)
set mode   $::env(DMC_MODE)
set corner $::env(DMC_CORNER)

set libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach lib [glob $libs/asap7sc7p5t_*_{LVT,RVT,SLVT}_${corner}_nldm_2*.lib*] {
  read_liberty $lib
}
read_liberty $libs/fakeregfile_64x64.lib
read_liberty $libs/fakeregfile_128x64.lib
read_db $layout
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
set gate_enables {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gate_enables [sta::find_pin "[$inst getName]/SE"]
  }
}
suppress_message STA 1521
set_logic_dc $gate_enables

if {[info exists ::env(DMC_SPEF)] && $::env(DMC_SPEF) ne ""} {
  set spef $::env(DMC_SPEF)
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  if {$divider ne "" && $divider ne "/"} {
    sta::set_path_divider $divider
  }
  read_spef $spef
  sta::set_path_divider /
  puts "parasitics from $spef"
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  if {[info exists ::env(DMC_GRT)]} {
    estimate_parasitics -global_routing
    puts "parasitics from global routing"
  } else {
    estimate_parasitics -placement
    puts "parasitics estimated from placement"
  }
}
puts "layout $layout  mode $mode  corner $corner"

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

# Half-perimeter of the box around a net's pins, in um
proc net_length {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if {$ok} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  if {[llength $xs] == 0} {
    return "-"
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [format "%.1f" [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($::dbu)}]]
}

proc fanout {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# The driver of a net: an instance terminal or a port
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list iterm $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    return [list bterm $bterm]
  }
  return ""
}

# Input of a clock cell on the clock path: CLK for a clock gate, the
# selected input of a controller's multiplexer, else the latest input.
proc clock_input {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^ICG} $master]} {
    return [$inst findITerm CLK]
  }
  # The timer also gives an arrival on the multiplexer input that the
  # mode deselects, so the mode picks it.
  if {[string match u_*clk_occ.u_mux [$inst getName]]} {
    return [$inst findITerm [expr {$::mode eq "shift" ? "B1" : "A1"}]]
  }
  set best ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    set a [arrival $pin]
    if {$a ne "" && ($best eq "" || $a > [lindex $best 1])} {
      set best [list $iterm $a]
    }
  }
  return [lindex $best 0]
}

proc walk {sink_name} {
  set rows {}
  lassign [split $sink_name /] inst_name pin_name
  set inst  [$::block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  set sink_arrival [arrival [sta::find_pin $sink_name]]
  set net [$iterm getNet]
  set into $sink_arrival
  while 1 {
    lassign [driver_of $net] kind term
    if {$kind eq ""} {
      break
    }
    set length [net_length $net]
    set fo [fanout $net]
    if {$kind eq "bterm"} {
      set pin [sta::find_pin [$term getName]]
      set out [arrival $pin]
      lappend rows [list [$term getName] port - $fo $length "" $out "" [expr {$into - $out}]]
      break
    }
    set driver [$term getInst]
    set out_pin [sta::find_pin "[$driver getName]/[[$term getMTerm] getName]"]
    set out [arrival $out_pin]
    set input [clock_input $driver]
    if {$input eq ""} {
      lappend rows [list [$driver getName] [[$driver getMaster] getName] - $fo $length "" $out "" [expr {$into - $out}]]
      break
    }
    set in_pin [sta::find_pin "[$driver getName]/[[$input getMTerm] getName]"]
    set in [arrival $in_pin]
    lassign [$driver getLocation] x y
    lappend rows [list [$driver getName] [[$driver getMaster] getName] \
                    [format "%.1f,%.1f" [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]] \
                    $fo $length $in $out [expr {$out - $in}] [expr {$into - $out}] [get_property $in_pin slew_max_rise]]
    set into $in
    set net [$input getNet]
  }
  return [list $sink_arrival [lreverse $rows]]
}

# ----------------------------------------------------------------------------
# Sinks of each domain
# ----------------------------------------------------------------------------

proc sinks_of {root} {
  set flops {}
  set macros {}
  set seen [dict create]
  set pending [list [list [[[$::block findInst $root] findITerm Y] getNet] 0]]
  while {[llength $pending]} {
    lassign [lindex $pending end] net gated
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin    [[$iterm getMTerm] getName]
      set name   "[$inst getName]/$pin"
      if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        lappend pending [list [[$inst findITerm Y] getNet] $gated]
      } elseif {[regexp {^ICG} $master] && $pin eq "CLK"} {
        lappend pending [list [[$inst findITerm GCLK] getNet] 1]
      } elseif {[[$inst getMaster] isBlock] && $pin in {wclk rclk}} {
        set a [arrival [sta::find_pin $name]]
        if {$a ne ""} { lappend macros [list $a $name] }
      } elseif {$pin eq "CLK"} {
        set a [arrival [sta::find_pin $name]]
        if {$a ne ""} { lappend flops [list $a $name $gated] }
      }
    }
  }
  return [list [lsort -real -index 0 $flops] [lsort -real -index 0 $macros]]
}

# Spread of a sorted list of arrivals: lowest, median, 99th percentile, highest
proc spread {entries} {
  set count [llength $entries]
  if {$count == 0} {
    return "none"
  }
  return [format "%d pins %.1f / %.1f / %.1f / %.1f ps" $count [lindex $entries 0 0] \
            [lindex $entries [expr {$count / 2}] 0] [lindex $entries [expr {int($count * 0.99)}] 0] [lindex $entries end 0]]
}

foreach {domain root} {nclk_occ u_nclk_occ.u_mux mclk_occ u_mclk_occ.u_mux} {
  if {[catch {
  lassign [sinks_of $root] flops macros
  set ungated {}
  set gated {}
  foreach entry $flops {
    if {[lindex $entry 2]} { lappend gated $entry } else { lappend ungated $entry }
  }
  puts "spread $domain $mode $corner ungated registers: [spread $ungated] (lowest, median, 99%, highest)"
  puts "spread $domain $mode $corner gated registers:   [spread $gated]"
  puts "spread $domain $mode $corner register files:    [spread $macros]"
  puts [format "domain %s %s %s: %d register pins %.1f to %.1f ps, %d register-file pins %.1f to %.1f ps" \
          $domain $mode $corner [llength $flops] [lindex $flops 0 0] [lindex $flops end 0] \
          [llength $macros] [lindex $macros 0 0] [lindex $macros end 0]]
  foreach {label entry} [list "nearest register" [lindex $flops 0] "farthest register" [lindex $flops end] \
                              "nearest register file" [lindex $macros 0] "farthest register file" [lindex $macros end]] {
    lassign $entry a sink
    lassign [walk $sink] sink_arrival rows
    puts ""
    puts [format "path %s %s %s: %s arrives %.1f ps, %d stages" $domain $mode $label $sink $sink_arrival [llength $rows]]
    puts [format "  %-44s %-22s %-13s %6s %8s %7s %7s %6s %6s %7s" stage master "x,y um" fanout "span um" "in ps" "out ps" cell wire "slew in"]
    foreach row $rows {
      lassign $row name master loc fo length in out cell wire slew
      puts [format "  %-44s %-22s %-13s %6s %8s %7s %7s %6s %6s %7s" $name $master $loc $fo $length \
              [expr {$in eq "" ? "" : [format %.1f $in]}] [expr {$out eq "" ? "" : [format %.1f $out]}] \
              [expr {$cell eq "" ? "" : [format %.1f $cell]}] [expr {$wire eq "" ? "" : [format %.1f $wire]}] \
              [expr {$slew eq "" ? "" : [format %.1f $slew]}]]
    }
    puts [format "  %-44s %-22s %-13s %6s %8s %7.1f %7s %6s %6s %7.1f" $sink sink "" "" "" $sink_arrival "" "" "" \
            [get_property [sta::find_pin $sink] slew_max_rise]]
  }
  puts ""
  } message]} {
    puts $::errorInfo
    exit 1
  }
}
