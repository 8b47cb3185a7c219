# ============================================================================
# post_cts.tcl : macro clock pins and timing repair on the built tree
# ============================================================================

# ----------------------------------------------------------------------------
# Trunks and roots
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] clock_top.tcl]

set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(DMC_FLOW_SDC)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Register-file clock pins
# ----------------------------------------------------------------------------

# Each register-file clock pin gets a branch of its own, a short chain of
# BUFx12f from a buffer of its domain's tree above any clock gate. The tree
# buffer is the one whose arrival plus the branch's estimated delay comes
# closest to the median arrival at the domain's registers, within 200 um.
# On full-5 each pin hung on its nearest leaf net instead, which put a
# write clock 87 um from its leaf (432 ps, and 53 ps more on that leaf's
# registers) and a read clock on a shallow leaf (288 ps, 109 ps of skew).
set branch_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]

proc rise_arrival {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    return ""
  }
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

# Buffers of a domain's tree above any clock gate, and the arrivals at
# the domain's register clock pins
proc domain_tree {root} {
  set buffers {}
  set registers {}
  set seen [dict create]
  set pending [list [list [[ord::get_db_block] findNet $root] 0]]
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
      if {[string match BUF* $master]} {
        if {!$gated} {
          lassign [$inst getLocation] x y
          lappend buffers [list $inst [rise_arrival "[$inst getName]/Y"] $x $y]
        }
        lappend pending [list [[$inst findITerm Y] getNet] $gated]
      } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend pending [list [[$inst findITerm GCLK] getNet] 1]
      } elseif {[[$inst getMaster] isSequential] && [[$inst getMaster] getType] eq "CORE"} {
        set arrival [rise_arrival "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {$arrival ne ""} {
          lappend registers $arrival
        }
      }
    }
  }
  return [list $buffers [lsort -real $registers]]
}

set ::dmc_macro_buffers 0
foreach entry $::dmc_macro_clocks {
  lassign $entry name pin root
  set inst  [$block findInst $name]
  set iterm [$inst findITerm $pin]
  set box   [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

  if {![info exists tree($root)]} {
    set tree($root) [domain_tree $root]
    set registers [lindex $tree($root) 1]
    set target($root) [lindex $registers [expr {[llength $registers] / 2}]]
    puts [format "post_cts: %s has %d tree buffers, median register arrival %.1f ps" \
            $root [llength [lindex $tree($root) 0]] $target($root)]
  }

  # Branch estimate at SS: 22 ps a BUFx12f, 0.002 ps/um2 of wire between
  # them, and 8 ps for the pin's load on the last one. A branch longer than
  # 12 um has a buffer beside its source, one at the pin (a register-file
  # clock pin took 21 ps through 39 um of wire on the first trial) and
  # one every 50 um between. A late branch counts twice, since it sets the
  # domain's insertion.
  set best ""
  set best_error 1e18
  foreach candidate [lindex $tree($root) 0] {
    lassign $candidate buffer arrival x y
    if {$arrival eq ""} {
      continue
    }
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    if {$distance > 200.0} {
      continue
    }
    set spans [expr {$distance <= 12.0 ? 0 : int(ceil($distance / 50.0))}]
    set span  [expr {$spans ? $distance / $spans : 0.0}]
    set estimate [expr {$arrival + 22.0 * ($spans + 1) + 0.002 * $spans * $span * $span + 8.0}]
    set late [expr {$estimate - $target($root)}]
    set error [expr {($late > 0 ? 2.0 * $late : -$late) + 0.1 * $distance}]
    if {$error < $best_error} {
      set best [list $buffer $estimate $distance $spans]
      set best_error $error
    }
  }
  if {$best eq ""} {
    error "no buffer of $root within 200 um of $name/$pin"
  }
  lassign $best source estimate distance spans

  # Buffers evenly spaced from the tree buffer to the pin
  set feed [[$source findITerm Y] getNet]
  lassign [$source getLocation] x y
  set stages [expr {$spans + 1}]
  for {set stage 0} {$stage < $stages} {incr stage} {
    set buffer [odb::dbInst_create $block $branch_buffer "clkbuf_macro_${pin}_[incr ::dmc_macro_buffers]"]
    set net    [odb::dbNet_create $block "clknet_macro_${pin}_$::dmc_macro_buffers"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    set share [expr {$spans ? $stage / double($spans) : 0.0}]
    $buffer setLocation [expr {int($x + ($pin_x - $x) * $share)}] [expr {int($y + ($pin_y - $y) * $share)}]
    $buffer setPlacementStatus PLACED
    set feed $net
  }
  $iterm connect $feed
  puts [format "post_cts: %s/%s from %s, %.1f um through %d buffers, estimate %.1f ps against %.1f" \
          $name $pin [$source getName] $distance $stages $estimate $target($root)]
}

# ----------------------------------------------------------------------------
# Far sinks
# ----------------------------------------------------------------------------

# The tree builder can hang a lone register on a leaf buffer far from it
# (run full-3: u_m_ack_sync.stage1, 100 um from its leaf buffer, 68.3 ps
# of clock slew at TT against 60 allowed). Each register clock pin more than
# dmc_far_sink um from its leaf buffer moves to the nearest leaf buffer of
# the same tree, where that one is at most half as far. Leaves of one tree
# are found by walking each leaf net up through the tree's buffers to the
# first net not driven by a buffer (a port, a clock controller or a clock
# gate), so that a register never changes its clock or its gate.
set ::dmc_far_sink 45.0

proc tree_root {net} {
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match "BUF*" [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

# A standard cell's clock input (flop or clock gate); macro pins have
# their own buffers (above). The controllers' own cells stay on their
# raw clock.
proc register_pin {iterm} {
  if {[string match u_*clk_occ.* [[$iterm getInst] getName]]} {
    return 0
  }
  set master [[$iterm getInst] getMaster]
  return [expr {[$master isSequential] && [$master getType] eq "CORE"}]
}

proc rehang_far_sinks {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {$::dmc_far_sink * $dbu}]
  # leaf nets: clock nets driven by a buffer that clock a register
  set leaves [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal] && [register_pin $iterm]} {
        incr registers
      }
    }
    if {$driver ne "" && $registers > 0 && [string match "BUF*" [[$driver getMaster] getName]]} {
      dict lappend leaves [[tree_root $net] getName] [list $net $driver]
    }
  }
  set moved 0
  dict for {root list} $leaves {
    foreach leaf $list {
      lassign $leaf net driver
      lassign [$driver getLocation] dx dy
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![register_pin $iterm]} {
          continue
        }
        lassign [[$iterm getInst] getLocation] sx sy
        set distance [expr {abs($sx - $dx) + abs($sy - $dy)}]
        if {$distance <= $limit} {
          continue
        }
        set best ""
        set best_distance $distance
        foreach other $list {
          lassign $other other_net other_driver
          lassign [$other_driver getLocation] ox oy
          set d [expr {abs($sx - $ox) + abs($sy - $oy)}]
          if {$d < $best_distance} {
            set best $other_net
            set best_distance $d
          }
        }
        if {$best eq "" || $best_distance > $distance / 2} {
          puts [format "post_cts: %s/%s stays %.1f um from its leaf buffer on %s" \
                  [[$iterm getInst] getName] [[$iterm getMTerm] getName] [expr {$distance / double($dbu)}] [$net getName]]
          continue
        }
        $iterm disconnect
        $iterm connect $best
        incr moved
        puts [format "post_cts: %s/%s from %s (%.1f um) to %s (%.1f um), tree %s" \
                [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName] \
                [expr {$distance / double($dbu)}] [$best getName] [expr {$best_distance / double($dbu)}] $root]
      }
    }
  }
  puts "post_cts: $moved register clock pins moved to a nearer leaf buffer"
}

rehang_far_sinks

# ----------------------------------------------------------------------------
# Legalisation
# ----------------------------------------------------------------------------

# Legal sites for the new buffers before timing is read
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# The mesh budgets count from the tree's mean arrival, which exists only
# now, so the SDC is read again before repair.
set ::clock_tree_built 1
read_sdc $::env(DMC_FLOW_SDC)
estimate_parasitics -placement

report_clock_skew
report_clock_latency -clock {nclk_occ mclk_occ}
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout cap slew}
if {[info exists ::env(DMC_CTS_SNAPSHOT)]} {
  write_db $::env(DMC_CTS_SNAPSHOT)
}

# The DFI read inputs keep their hold for the delay chains before global
# routing (hold_dfi.tcl), which run westwards from their registers. On the
# tree of run tree-1 the shorter mclk insertion let this repair mend them
# instead, with 3,736 buffers beside the north-east DFI pins (1,634 on
# full-5), and the global route overflowed there by 6,205 edges.
set dfi_nets {}
foreach port {dfi_rddata dfi_rddata_valid dfi_init_complete} {
  foreach bterm [$block getBTerms] {
    if {![regexp "^${port}(\\\[\[0-9\]+\\\])?\$" [$bterm getName]]} {
      continue
    }
    set pending [list [$bterm getNet]]
    while {[llength $pending]} {
      set net [lindex $pending end]
      set pending [lrange $pending 0 end-1]
      lappend dfi_nets $net
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          lappend pending [[[$iterm getInst] findITerm Y] getNet]
        }
      }
    }
  }
}
foreach net $dfi_nets {
  $net setDoNotTouch 1
}
puts "post_cts: [llength $dfi_nets] DFI read input nets left to the delay chains"

repair_timing_helper

foreach net $dfi_nets {
  $net setDoNotTouch 0
}
global_connect
detailed_placement
check_placement -verbose

report_worst_slack -max
report_worst_slack -min
