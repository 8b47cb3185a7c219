# ============================================================================
# post_cts.tcl : macro clock pins and timing repair on the built tree
# ============================================================================

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------

# Each macro clock pin gets a buffer of its own beside it, driven from the
# net that feeds the nearest leaf buffer of its root's tree. The pin then
# sees the registers' insertion, and its load and wire stay off the leaf
# nets. Leaf buffers are found by walking the root's buffers down to nets
# that clock registers.
set block [ord::get_db_block]
set clock_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]

proc leaf_drivers {root} {
  set leaves {}
  set pending [list [[ord::get_db_block] findNet $root]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set clocks_register 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match "BUF*" [$master getName]] && [[$iterm getInst] getName] ne ""} {
        set output [[$iterm getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      } elseif {[$master isSequential]} {
        set clocks_register 1
      }
    }
    if {$clocks_register} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend leaves [$iterm getInst]
        }
      }
    }
  }
  return $leaves
}

set ::dmc_macro_buffers 0
foreach entry $::dmc_macro_clocks {
  lassign $entry name pin root
  set inst  [$block findInst $name]
  set iterm [$inst findITerm $pin]
  set box   [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

  if {![info exists leaves($root)]} {
    set leaves($root) [leaf_drivers $root]
    puts "post_cts: [llength $leaves($root)] leaf buffers under $root"
  }

  set best ""
  set best_distance 1e18
  foreach buffer $leaves($root) {
    lassign [$buffer getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf buffer of $root for $name/$pin"
  }

  set feed   [[$best findITerm A] getNet]
  set buffer [odb::dbInst_create $block $clock_buffer "clkbuf_macro_${pin}_[incr ::dmc_macro_buffers]"]
  set net    [odb::dbNet_create $block "clknet_macro_${pin}_$::dmc_macro_buffers"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "post_cts: %s/%s on %s through %s, leaf %.1f um away" $name $pin [$feed getName] \
    [$buffer getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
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
# their own buffers (above).
proc register_pin {iterm} {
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

repair_timing_helper
global_connect
detailed_placement
check_placement -verbose

report_worst_slack -max
report_worst_slack -min
