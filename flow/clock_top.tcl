# ============================================================================
# clock_top.tcl : clock trunks, controller feeds and root drivers
# ============================================================================

# Run after the tree builder, before the register-file clock pins are
# hung. Every edit here sits above all sinks of a domain, so each moves the
# whole domain and leaves its skew alone.

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set trunk_buffer [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set root_buffer  [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# A new buffer that takes over every load of a net, placed at x y
proc split_net {net master name x y} {
  set block  [ord::get_db_block]
  set loads  [clock_loads $net]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Point just inside the core next to a port's pin
proc port_point {bterm} {
  set core [[ord::get_db_block] getCoreArea]
  set box  [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set margin [ord::microns_to_dbu 1.0]
  set x [expr {min(max($x, [$core xMin] + $margin), [$core xMax] - $margin - [ord::microns_to_dbu 4.0])}]
  set y [expr {min(max($y, [$core yMin] + $margin), [$core yMax] - $margin - [ord::microns_to_dbu 1.0])}]
  return [list $x $y]
}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# The port's driver sees 115 um of wire to the controller at the centre
# (50 ps at SS on full-5). A strong buffer at the pin carries that wire.
foreach port {nclk mclk} {
  set bterm [$block findBTerm $port]
  lassign [port_point $bterm] x y
  split_net [$bterm getNet] $trunk_buffer "clkbuf_port_$port" $x $y
  puts "clock_top: BUFx16f at the $port pin"
}

# scan_clk already has the port buffer of the flow's buffer_ports, a BUFx2
# beside the controllers 70 um from its pin. It becomes a BUFx16f at the
# pin.
set scan_net [[$block findBTerm scan_clk] getNet]
set scan_loads [clock_loads $scan_net]
if {[llength $scan_loads] != 1 || ![string match BUF* [[[[lindex $scan_loads 0] getInst] getMaster] getName]]} {
  error "scan_clk does not drive exactly one port buffer"
}
set scan_buffer [[lindex $scan_loads 0] getInst]
$scan_buffer swapMaster $trunk_buffer
lassign [port_point [$block findBTerm scan_clk]] x y
$scan_buffer setLocation $x $y
$scan_buffer setPlacementStatus PLACED
puts "clock_top: scan_clk port buffer [$scan_buffer getName] is a BUFx16f at the pin"

# ----------------------------------------------------------------------------
# Trunk repeaters
# ----------------------------------------------------------------------------

# A port buffer alone still drives 90 to 170 um of wire to the
# controllers, which gave 97 ps of slew at the mclk controller and 145 to
# 178 ps at the multiplexers' scan_clk inputs on the trial tree (60 ps
# allowed). A BUFx16f every 70 um at most carries each trunk, one chain
# to each group of loads within 10 um of each other. At 45 um the slew
# stayed under 26 ps, and each repeater cost 20 ps.
proc repeat_trunk {net} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
  set step   [ord::microns_to_dbu 70.0]
  set group  [ord::microns_to_dbu 10.0]
  lassign [[clock_driver $net] getLocation] dx dy
  set chains {}
  foreach load [clock_loads $net] {
    lassign [[$load getInst] getLocation] lx ly
    set distance [expr {abs($lx - $dx) + abs($ly - $dy)}]
    if {$distance <= $step} {
      continue
    }
    set end ""
    foreach chain $chains {
      lassign $chain cx cy chain_net
      if {abs($lx - $cx) + abs($ly - $cy) <= $group} {
        set end $chain_net
      }
    }
    if {$end eq ""} {
      set spans [expr {int(ceil(double($distance) / $step))}]
      set end $net
      for {set index 1} {$index < $spans} {incr index} {
        set name "clkbuf_trunk_[$net getName]_[llength $chains]_$index"
        regsub -all {[^A-Za-z0-9_]} $name _ name
        set buffer [odb::dbInst_create $block $master $name]
        set output [odb::dbNet_create $block "${name}_net"]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $end
        [$buffer findITerm Y] connect $output
        $buffer setLocation [expr {int($dx + ($lx - $dx) * $index / double($spans))}] \
                            [expr {int($dy + ($ly - $dy) * $index / double($spans))}]
        $buffer setPlacementStatus PLACED
        set end $output
      }
      lappend chains [list $lx $ly $end]
      puts "clock_top: [expr {$spans - 1}] repeaters on [$net getName] towards [[$load getInst] getName]"
    }
    $load disconnect
    $load connect $end
  }
}

foreach port {nclk mclk} {
  repeat_trunk [[[$block findInst clkbuf_port_$port] findITerm Y] getNet]
}
repeat_trunk [[$scan_buffer findITerm Y] getNet]

# ----------------------------------------------------------------------------
# Port buffer twins
# ----------------------------------------------------------------------------

# A port buffer that feeds more than one repeater chain carries all their
# wires on one net. On full-7 the scan_clk port buffer fed the chains to
# both controllers, 72 um apart: 20.3 ps of wire and 63 ps of slew at the
# nclk chain's first repeater, which then took 26.5 ps against 20.9 ps for
# the next one with 24 ps, so nclk in shift reached 360.9 ps at SS (353.3
# on full-6). Each load of a port buffer beyond the nearest therefore gets
# a buffer of the port buffer's own cell beside it, fed from the port,
# unless it lies within 20 um of the nearest load: such chains share their
# wire most of the way, and a twin only loads the port (on full-7's mclk,
# two chains 10 um apart, a twin brought the first repeater's input 6.5 ps
# later).
proc twin_port_buffer {port} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $port] getNet]
  set port_loads [clock_loads $port_net]
  if {[llength $port_loads] != 1} {
    error "clock_top: port $port does not drive exactly one buffer"
  }
  set port_buffer [[lindex $port_loads 0] getInst]
  lassign [$port_buffer getLocation] px py
  set loads {}
  foreach iterm [clock_loads [[$port_buffer findITerm Y] getNet]] {
    lassign [[$iterm getInst] getLocation] lx ly
    lappend loads [list $iterm [expr {abs($lx - $px) + abs($ly - $py)}]]
  }
  set loads [lsort -integer -index 1 $loads]
  lassign [[[lindex $loads 0 0] getInst] getLocation] nx ny
  set twins 0
  foreach load [lrange $loads 1 end] {
    lassign $load iterm distance
    lassign [[$iterm getInst] getLocation] lx ly
    set apart [expr {abs($lx - $nx) + abs($ly - $ny)}]
    if {$apart <= [ord::microns_to_dbu 20.0]} {
      puts [format "clock_top: no twin for %s/%s, %.1f um from the nearest load of %s" \
              [[$iterm getInst] getName] [[$iterm getMTerm] getName] [ord::dbu_to_microns $apart] $port]
      continue
    }
    set name "clkbuf_port_${port}_chain_$twins"
    set buffer [odb::dbInst_create $block [$port_buffer getMaster] $name]
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $output
    $iterm disconnect
    $iterm connect $output
    $buffer setLocation $px $py
    $buffer setPlacementStatus PLACED
    puts [format "clock_top: %s beside %s for %s/%s, %.1f um away" $name [$port_buffer getName] \
            [[$iterm getInst] getName] [[$iterm getMTerm] getName] [ord::dbu_to_microns $distance]]
    incr twins
  }
}

foreach port {nclk mclk scan_clk} {
  twin_port_buffer $port
}

# ----------------------------------------------------------------------------
# Stacked buffers
# ----------------------------------------------------------------------------

# The builder stacks a buffer on a single load at the same spot where it
# splits register sinks from clock gates (clkbuf_regs_*) and ahead of each
# controller's clock gate. Such a buffer adds 15 to 24 ps and drives
# nothing, so its load moves to its input net and it is removed. A buffer
# that receives a wire of more than 40 um stays, to restore the edge. The
# builder's balancing delay buffers stay, and so does a buffer below them,
# because its delay is part of that balance.
proc bypass_stacked {} {
  set block [ord::get_db_block]
  set near  [ord::microns_to_dbu 5.0]
  set far   [ord::microns_to_dbu 40.0]
  set removed 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] || ![string match clkbuf_* [$inst getName]]
        || [string match clkbuf_port_* [$inst getName]]} {
      continue
    }
    set input  [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {$input eq "NULL" || $output eq "NULL" || [$input getBTerms] ne ""} {
      continue
    }
    set driver [clock_driver $input]
    if {$driver eq "" || [regexp {^(clkbuf_port_|delaybuf_)} [$driver getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    lassign [$driver getLocation] dx dy
    if {abs($dx - $x) + abs($dy - $y) > $far} {
      continue
    }
    set loads [clock_loads $output]
    if {[llength $loads] != 1 || ![regexp {^(BUF|ICG)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    lassign [[[lindex $loads 0] getInst] getLocation] lx ly
    if {abs($lx - $x) + abs($ly - $y) > $near} {
      continue
    }
    set load [lindex $loads 0]
    puts "clock_top: [$inst getName] bypassed, [[$load getInst] getName]/[[$load getMTerm] getName] moves to [$input getName]"
    $load disconnect
    $load connect $input
    [$inst findITerm A] disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
  return $removed
}
puts "clock_top: [bypass_stacked] stacked buffers bypassed"

# A buffer left stacked on a controller's clock gate because it receives
# more than 40 um of wire adds a stage to every sink of its domain in func
# and capture. Behind a trunk repeater the edge needs no restoring: on
# full-7 clkbuf_0_mclk (BUFx12f, 0.5 um from u_mclk_occ.u_icg) took 17.8 ps
# with 29.4 ps of slew at its input, 57 um from the repeater. A buffer whose
# only load is the gate and whose input slew is under 40 ps at the slow
# corner (placement estimate) is removed, and the gate takes its input net.
estimate_parasitics -placement
foreach controller {u_nclk_occ u_mclk_occ} {
  set gate_clock [[$block findInst $controller.u_icg] findITerm CLK]
  set net [$gate_clock getNet]
  set driver [clock_driver $net]
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [llength [clock_loads $net]] != 1} {
    puts "clock_top: $controller.u_icg/CLK has no buffer of its own"
    continue
  }
  set input_slew [get_property [get_pins [$driver getName]/A] slew_max]
  if {![string is double -strict $input_slew]} {
    error "clock_top: no slew at [$driver getName]/A"
  }
  if {$input_slew >= 40.0} {
    puts [format "clock_top: %s kept ahead of %s.u_icg, %.1f ps at its input" [$driver getName] $controller $input_slew]
    continue
  }
  set input [[$driver findITerm A] getNet]
  set driver_name [$driver getName]
  $gate_clock disconnect
  [$driver findITerm A] disconnect
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  $gate_clock connect $input
  puts [format "clock_top: %s removed, %.1f ps at its input; %s.u_icg/CLK moves to %s" \
          $driver_name $input_slew $controller [$input getName]]
}

# ----------------------------------------------------------------------------
# Multiplexer drivers
# ----------------------------------------------------------------------------

# Each controller's AO22x2 drove the roots of both halves of its tree, up to
# 130 um apart (66 ps at SS on full-5). A BUFx24 beside it takes them over.
foreach controller {u_nclk_occ u_mclk_occ} {
  set mux [$block findInst $controller.u_mux]
  set net [[$mux findITerm Y] getNet]
  lassign [$mux getLocation] x y
  split_net $net $root_buffer "clkbuf_root_$controller" [expr {$x + [[$mux getMaster] getWidth]}] $y
  puts "clock_top: BUFx24 drives the tree of $controller"
}

# ----------------------------------------------------------------------------
# Controller cells
# ----------------------------------------------------------------------------

# Each controller's clock gate and multiplexer lie above every sink of
# their domain in the modes that pass them, and synthesis gives them LVT
# cells, while the tree's own buffers are SLVT (CTS_BUF_LIST). On full-7 the
# LVT multiplexer took 29.8 ps and the gate 19.0 ps on the way to every mclk
# sink in func. Each takes its SLVT twin, whose outline and pins are the
# same.
foreach controller {u_nclk_occ u_mclk_occ} {
  foreach cell {u_icg u_mux} {
    set inst [$block findInst $controller.$cell]
    if {$inst eq "NULL"} {
      error "clock_top: no cell $controller.$cell"
    }
    set master [[$inst getMaster] getName]
    set twin [regsub {_ASAP7_75t_[LR]$} $master _ASAP7_75t_SL]
    if {$twin eq $master} {
      continue
    }
    set twin_master [[ord::get_db] findMaster $twin]
    if {$twin_master eq "NULL"} {
      error "clock_top: no SLVT twin $twin of $master"
    }
    $inst swapMaster $twin_master
    puts "clock_top: $controller.$cell from $master to $twin"
  }
}
