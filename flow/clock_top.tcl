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
