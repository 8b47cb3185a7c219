# ============================================================================
# eco4_clock_trunks.tcl : clock trunk edits of the routed ECO, run eco-4
# ============================================================================

# Not part of the build or CI. This is the section "Change: clock trunks"
# of flow/eco.tcl at commit 8ea29fd, with the procedure clock_twins that
# the same file called in both of its exits (just before the filler cells
# are placed, and in its no-change path), on its own. It ran there, on the
# vt variant of run full-7, between the nets near the slew limits and the
# placement of the changed cells (run eco-4; `git show 8ea29fd:flow/eco.tcl`
# gives the whole stage). The tree stage (flow/clock_top.tcl) has made the
# same three edits since commit eedbd1c, so a layout of the current flow
# does not need them, and the routed ECO no longer has them. The file is
# kept as the record of what the eco-4 layout received; it does not run on
# its own.

# ----------------------------------------------------------------------------
# Change: clock trunks
# ----------------------------------------------------------------------------

# Two parts of a trunk, above every sink of a domain, cost insertion that
# the edge does not need; each edit moves a whole domain and leaves its
# skew alone. Both apply wherever they are found.
#
# A port buffer that feeds more than one repeater chain carries all their
# wires on one net. On full-7 the scan_clk port buffer fed the chains to
# both controllers, 72 um apart: 20.3 ps of wire and 63 ps of slew at the
# nclk chain's first repeater, which then took 26.5 ps against 20.9 ps for
# the next one with 24 ps, so nclk in shift reached 360.9 ps at SS. On
# full-6 the nclk port buffer likewise fed two loads (10.3 ps of wire, 37
# ps of slew) where on full-7 it fed one (4.7 ps, 18 ps), which took 6.8 ps
# out of nclk in func and not in shift. Each chain beyond the nearest gets
# a buffer of the port buffer's own cell beside it, fed from the port,
# unless its first repeater lies within 20 um of the nearest chain's: such
# chains share their wire most of the way, and the twin only loads the
# port (on full-7's mclk, two chains 10 um apart, a twin brought the
# first repeater's input 6.5 ps later).
set trunk_changes 0
foreach port {nclk mclk scan_clk} {
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set port_loads {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend port_loads $iterm
    }
  }
  if {[llength $port_loads] != 1 || ![string match BUF* [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
    puts "eco: left as it is: port $port does not drive exactly one buffer"
    continue
  }
  set port_buffer [[lindex $port_loads 0] getInst]
  lassign [$port_buffer getLocation] px py
  set chains {}
  foreach iterm [[[$port_buffer findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] lx ly
      lappend chains [list $iterm [expr {abs($lx - $px) + abs($ly - $py)}]]
    }
  }
  if {[llength $chains] < 2} {
    continue
  }
  set chains [lsort -integer -index 1 $chains]
  lassign [[[lindex $chains 0 0] getInst] getLocation] nx ny
  foreach chain [lrange $chains 1 end] {
    lassign $chain iterm distance
    lassign [[$iterm getInst] getLocation] lx ly
    set apart [expr {abs($lx - $nx) + abs($ly - $ny)}]
    if {$apart <= [ord::microns_to_dbu 20.0]} {
      puts [format "eco: left as it is: %s/%s, %.1f um from the nearest chain of %s" \
              [[$iterm getInst] getName] [[$iterm getMTerm] getName] [ord::dbu_to_microns $apart] $port]
      continue
    }
    set name "clkbuf_port_${port}_chain_$trunk_changes"
    set buffer [odb::dbInst_create $block [$port_buffer getMaster] $name]
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $output
    $iterm disconnect
    $iterm connect $output
    $buffer setLocation $px $py
    $buffer setPlacementStatus PLACED
    puts [format "eco: %s beside %s for %s/%s, %.1f um away" $name [$port_buffer getName] \
            [[$iterm getInst] getName] [[$iterm getMTerm] getName] [ord::dbu_to_microns $distance]]
    incr trunk_changes
  }
}

# A buffer stacked on a controller's clock gate adds a stage to every sink
# of its domain in func and capture. clock_top.tcl keeps such a buffer when
# it receives more than 40 um of wire, to restore the edge; behind a trunk
# repeater the edge needs no restoring. On full-7 clkbuf_0_mclk (BUFx12f,
# 0.5 um from u_mclk_occ.u_icg) took 17.8 ps with 29.4 ps of slew at its
# input, 57 um from the repeater. A buffer whose only load is the gate and
# whose input slew is under 40 ps at the slow corner is removed, and the
# gate takes its input net.
foreach controller {u_nclk_occ u_mclk_occ} {
  set gate_clock [[$block findInst $controller.u_icg] findITerm CLK]
  set net [$gate_clock getNet]
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || $loads != 1} {
    puts "eco: left as it is: $controller.u_icg/CLK has no buffer of its own"
    continue
  }
  set input_slew [get_property [get_pins [$driver getName]/A] slew_max]
  if {![string is double -strict $input_slew]} {
    error "eco: no slew at [$driver getName]/A"
  }
  if {$input_slew >= 40.0} {
    puts [format "eco: left as it is: %s ahead of %s.u_icg, %.1f ps at its input" [$driver getName] $controller $input_slew]
    continue
  }
  set input [[$driver findITerm A] getNet]
  set driver_name [$driver getName]
  $gate_clock disconnect
  [$driver findITerm A] disconnect
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  $gate_clock connect $input
  puts [format "eco: %s removed, %.1f ps at its input; %s.u_icg/CLK moves to %s" \
          $driver_name $input_slew $controller [$input getName]]
  incr trunk_changes
}

# Each controller's clock gate and multiplexer lie above every sink of
# their domain in the modes that pass them, and synthesis gave them LVT
# cells, while the tree's own buffers are SLVT (CTS_BUF_LIST). On full-7,
# after the trunk edits, the LVT multiplexer took 29.8 ps and the gate
# 19.0 ps on the way to every mclk sink in func. Each takes its SLVT twin,
# whose outline and pins are the same, so nothing moves and no wire
# changes; the swap is therefore made once the route is done.
proc clock_twins {} {
  set swapped 0
  foreach controller {u_nclk_occ u_mclk_occ} {
    foreach cell {u_icg u_mux} {
      set inst [[ord::get_db_block] findInst $controller.$cell]
      if {$inst eq "NULL"} {
        error "eco: no cell $controller.$cell"
      }
      set master [[$inst getMaster] getName]
      set twin [regsub {_ASAP7_75t_[LR]$} $master _ASAP7_75t_SL]
      if {$twin eq $master} {
        continue
      }
      set twin_master [[ord::get_db] findMaster $twin]
      if {$twin_master eq "NULL"} {
        error "eco: no SLVT twin $twin of $master"
      }
      $inst swapMaster $twin_master
      puts "eco: $controller.$cell from $master to $twin"
      incr swapped
    }
  }
  return $swapped
}

