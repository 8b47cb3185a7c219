# ============================================================================
# tree.tcl : clock insertion and skew in one mode and corner
# ============================================================================

set layout $::env(DMC_LAYOUT)
set mode   $::env(DMC_MODE)
set corner $::env(DMC_CORNER)
set skew_limit      80.0
set insertion_limit 350.0

set failures 0

# Each verdict names its kind (sinks, insertion or skew), so the caller
# can judge the kinds apart.
proc verdict {kind ok message} {
  if {$ok} {
    puts "pass  $kind: $message"
  } else {
    puts "FAIL  $kind: $message"
    incr ::failures
  }
}

# ----------------------------------------------------------------------------
# Libraries, layout and parasitics
# ----------------------------------------------------------------------------

set libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach lib [glob $libs/asap7sc7p5t_*_{LVT,RVT,SLVT}_${corner}_nldm_2*.lib*] {
  read_liberty $lib
}
read_liberty $libs/fakeregfile_64x64.lib
read_liberty $libs/fakeregfile_128x64.lib

read_db $layout
set block [ord::get_db_block]

# The flow's or sign-off's extraction is used only when it is at least as
# new as the layout, because an older one would annotate other nets.
set spef ""
set stem [file rootname $layout]
foreach candidate [list [expr {[info exists ::env(DMC_SPEF)] ? $::env(DMC_SPEF) : ""}] \
                        build/signoff/full/parasitics/$corner.spef build/signoff/dmc/parasitics/$corner.spef \
                        $stem.spef] {
  if {$candidate ne "" && [file exists $candidate] && [file mtime $candidate] >= [file mtime $layout]} {
    set spef $candidate
    break
  }
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# The SDC places the port budgets against the built tree only when told
# the tree exists.
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# The kit's clock gates have a conditional falling arc from CLK to GCLK
# beside the unconditional one. Where a mode holds SE at 1 (the
# controllers' gates in func, every gate in shift), the timer keeps only
# the conditional arc, and no rising edge passes the gate. SE is made
# unknown on every gate so the rising edge is timed through it.
set gate_enables {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gate_enables [sta::find_pin "[$inst getName]/SE"]
  }
}
suppress_message STA 1521
set_logic_dc $gate_enables

if {$spef ne ""} {
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  if {$divider ne "" && $divider ne "/"} {
    sta::set_path_divider $divider
  }
  read_spef $spef
  sta::set_path_divider /
  puts "parasitics from $spef"
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  puts "parasitics estimated from placement (no extraction as new as the layout)"
}
puts "layout $layout  mode $mode  corner $corner"

# ----------------------------------------------------------------------------
# Sinks of each tree
# ----------------------------------------------------------------------------

# From the controller's multiplexer output through buffers, inverters and
# clock gates. Each clock gate is a sink and also passes the clock on.
proc tree_sinks {root} {
  set sinks  {}
  set others {}
  set seen   [dict create]
  set pending [list [[[[ord::get_db_block] findInst $root] findITerm Y] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen [$net getName]]} {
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
        set next [[$inst findITerm Y] getNet]
      } elseif {[regexp {^ICG} $master] && $pin eq "CLK"} {
        lappend sinks [list $name gate]
        set next [[$inst findITerm GCLK] getNet]
      } elseif {[[$inst getMaster] isBlock] && $pin in {wclk rclk}} {
        lappend sinks [list $name macro]
        continue
      } elseif {$pin eq "CLK"} {
        lappend sinks [list $name flop]
        continue
      } else {
        lappend others $name
        continue
      }
      if {$next ne "NULL"} {
        lappend pending $next
      }
    }
  }
  return [list $sinks $others]
}

# ----------------------------------------------------------------------------
# Insertion and skew
# ----------------------------------------------------------------------------

# Late arrival of the rising edge at every sink, with the SDC's derates,
# counted from the clock port at time zero, so the path through the
# controller is included. Insertion covers every sink. Skew covers the
# registers and macro clock pins, because a clock gate sits above its own
# registers by design.
proc rising_arrival {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    return ""
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    return ""
  }
  return $arrival
}

set domains {
  nclk_occ u_nclk_occ.u_mux
  mclk_occ u_mclk_occ.u_mux
}
set table {}
foreach {domain root} $domains {
  lassign [tree_sinks $root] sinks others
  set counts [dict create flop 0 gate 0 macro 0]
  set arrivals {}
  set balanced {}
  set missing {}
  foreach sink $sinks {
    lassign $sink name kind
    dict incr counts $kind
    set arrival [rising_arrival $name]
    if {$arrival eq ""} {
      lappend missing $name
      continue
    }
    lappend arrivals [list $arrival $name $kind]
    if {$kind ne "gate"} {
      lappend balanced [list $arrival $name $kind]
    }
  }
  set arrivals [lsort -real -index 0 $arrivals]
  set balanced [lsort -real -index 0 $balanced]

  verdict sinks [expr {[llength $sinks] > 0 && [llength $missing] == 0}] \
    "$domain: [llength $sinks] sinks ([dict get $counts flop] flops, [dict get $counts gate] clock gates,\
 [dict get $counts macro] macro pins), [llength $missing] without a rising clock edge [lrange $missing 0 2]"
  if {[llength $others]} {
    puts "note  $domain also reaches [llength $others] other pins: [lrange $others 0 4]"
  }
  if {[llength $balanced] == 0} {
    verdict insertion 0 "$domain: no sink with a rising clock edge"
    verdict skew 0 "$domain: no register or macro clock pin with a rising clock edge"
    continue
  }

  set controller [rising_arrival $root/Y]
  puts [format "%-9s controller output %s ps" $domain [expr {$controller eq "" ? "untimed" : [format %.1f $controller]}]]
  foreach {label entry} [list earliest [lindex $arrivals 0] latest [lindex $arrivals end] \
                              "earliest balanced" [lindex $balanced 0] "latest balanced" [lindex $balanced end]] {
    puts [format "%-9s %-17s %7.1f ps  %s" $domain $label [lindex $entry 0] [lindex $entry 1]]
  }
  foreach entry $arrivals {
    if {[lindex $entry 2] eq "macro"} {
      puts [format "%-9s %-17s %7.1f ps  %s" $domain macro [lindex $entry 0] [lindex $entry 1]]
    }
  }

  set first  [lindex $arrivals 0 0]
  set last   [lindex $arrivals end 0]
  set skew   [expr {[lindex $balanced end 0] - [lindex $balanced 0 0]}]
  verdict insertion [expr {$last <= $insertion_limit}] \
    [format "%s insertion %.1f to %.1f ps from the clock port, at most %.0f" $domain $first $last $insertion_limit]
  verdict skew [expr {$skew <= $skew_limit}] \
    [format "%s skew %.1f ps over registers and macro clock pins, at most %.0f" $domain $skew $skew_limit]
  lappend table [format "figure %s %s %s sinks %d insertion %.1f %.1f skew %.1f" \
    $mode $corner $domain [llength $arrivals] $first $last $skew]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

foreach line $table {
  puts $line
}
puts "clock tree check $mode $corner: done"
if {$failures} {
  puts "clock tree check $mode $corner: $failures failed"
  exit 1
}
puts "clock tree check $mode $corner: all passed"
