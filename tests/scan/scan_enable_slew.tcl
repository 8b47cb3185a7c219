# ============================================================================
# scan_enable_slew.tcl : scan enable tree slew at one corner
# ============================================================================

set layout $::env(DMC_LAYOUT)
set corner $::env(DMC_CORNER)
set hook   [expr {[info exists ::env(DMC_HOOK)] ? $::env(DMC_HOOK) : ""}]
set output [expr {[info exists ::env(DMC_WRITE)] ? $::env(DMC_WRITE) : ""}]

# Every SE pin must stay 10% below the kit's 320 ps limit, to leave room
# for the routed wires.
set slew_limit 0.288

set failures 0

proc verdict {ok message} {
  if {$ok} {
    puts "pass  $message"
  } else {
    puts "FAIL  $message"
    incr ::failures
  }
}

# ----------------------------------------------------------------------------
# Libraries, layout and constraints
# ----------------------------------------------------------------------------

set libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach lib [glob $libs/asap7sc7p5t_*_{LVT,RVT,SLVT}_${corner}_nldm_2*.lib*] {
  read_liberty $lib
}
read_liberty $libs/fakeregfile_64x64.lib
read_liberty $libs/fakeregfile_128x64.lib

read_db $layout
set block [ord::get_db_block]

# The flow's SDC leaves scan_en free. A mode SDC holds it constant, and
# a constant net carries no slew.
read_sdc [file rootname $layout].sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# ----------------------------------------------------------------------------
# Tree query and slews
# ----------------------------------------------------------------------------

# Walk from the port through buffers. Every other load is an endpoint.
proc scan_enable_tree {} {
  set nets   [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
  set tree   {}
  set pins   {}
  set others {}
  set buffers 0
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    lappend tree $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
        incr buffers
      } elseif {[[$iterm getMTerm] getName] eq "SE"} {
        lappend pins $iterm
      } else {
        lappend others $iterm
      }
    }
  }
  return [list $tree $pins $others $buffers]
}

proc pin_slew {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  return [expr {[sta::time_ui_sta [get_property [get_pins $name] slew_max]] * 1e9}]
}

proc measure {label} {
  lassign [scan_enable_tree] tree pins others buffers
  estimate_parasitics -placement

  set worst_pin 0.0
  set worst_pin_name ""
  foreach iterm $pins {
    set slew [pin_slew $iterm]
    if {$slew > $worst_pin} {
      set worst_pin $slew
      set worst_pin_name "[[$iterm getInst] getName]/SE"
    }
  }

  set worst_net 0.0
  set worst_net_name ""
  foreach net $tree {
    foreach iterm [$net getITerms] {
      set slew [pin_slew $iterm]
      if {$slew > $worst_net} {
        set worst_net $slew
        set worst_net_name [$net getName]
      }
    }
  }

  set flops 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr flops
    }
  }
  set reached 0
  foreach iterm $pins {
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      incr reached
    }
  }

  set path  [find_timing_paths -from [get_ports scan_en] -path_delay max]
  set slack [expr {[sta::time_ui_sta [get_property $path slack]] * 1e9}]
  puts [format "%-7s %-2s  worst path from scan_en  slack %.4f ns  to %s" $label $::corner \
          $slack [get_full_name [get_property $path endpoint]]]
  puts [format "%-7s %-2s  buffers %5d  nets %5d  SE pins %6d  other loads %2d" \
          $label $::corner $buffers [llength $tree] [llength $pins] [llength $others]]
  puts [format "%-7s %-2s  worst SE pin  %.4f ns  %s" $label $::corner $worst_pin $worst_pin_name]
  puts [format "%-7s %-2s  worst tree net %.4f ns  %s" $label $::corner $worst_net $worst_net_name]
  foreach iterm $others {
    puts [format "%-7s %-2s  other load    %s/%s" $label $::corner \
            [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  }
  return [list $flops $reached $worst_pin $worst_net $others $slack]
}

lassign [measure before] flops reached worst_pin worst_net others slack
report_check_types -max_slew

# ----------------------------------------------------------------------------
# Hook under test
# ----------------------------------------------------------------------------

if {$hook ne ""} {
  set cells_before [llength [$block getInsts]]
  source $hook
  puts "after   $corner  cells $cells_before -> [llength [$block getInsts]]"
  verdict [expr {[catch {check_placement -verbose} message] == 0}] "check_placement after the hook"
  lassign [measure after] flops reached worst_pin worst_net others slack
  report_check_types -max_slew
  if {$output ne ""} {
    write_db $output
  }
}

# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------

verdict [expr {$flops > 0 && $reached == $flops}] "$reached of $flops scan flop SE pins reached from scan_en"
set foreign {}
foreach iterm $others {
  set name [[$iterm getInst] getName]
  if {![string match u_?clk_occ.* $name]} {
    lappend foreign $name
  }
}
verdict [expr {[llength $foreign] == 0}] "scan_en loads off the SE pins belong to the controllers $foreign"
verdict [expr {$worst_pin > 0.0 && $worst_pin <= $slew_limit}] \
  [format "worst SE pin slew %.4f ns at %s, limit %.3f ns" $worst_pin $corner $slew_limit]
verdict [expr {$worst_net > 0.0 && $worst_net <= $slew_limit}] \
  [format "worst scan enable net slew %.4f ns at %s, limit %.3f ns" $worst_net $corner $slew_limit]
verdict [expr {$slack >= 0.0}] [format "scan_en budget slack %.4f ns at %s" $slack $corner]

if {$failures > 0} {
  puts "scan enable slew: FAIL ($failures)"
  exit 1
}
puts "scan enable slew: pass"
