# ============================================================================
# scan_stitch.tcl : scan chains by location
# ============================================================================

source [file join [file dirname [info script]] scan_rules.tcl]

set block [ord::get_db_block]
set ::chain_count 32

# ----------------------------------------------------------------------------
# Scan flops by domain
# ----------------------------------------------------------------------------

set flops [dict create nclk_occ {} mclk_occ {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set domain [scan_domain $inst]
  if {$domain eq ""} {
    error "scan flop [$inst getName] is clocked by neither controller"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $domain [list $x $y $inst]
}

# ----------------------------------------------------------------------------
# Chains per domain
# ----------------------------------------------------------------------------

# In proportion to each domain's flops, so all chains are about as long
set nclk_flops [llength [dict get $flops nclk_occ]]
set mclk_flops [llength [dict get $flops mclk_occ]]
set nclk_chains [expr {round(double($::chain_count) * $nclk_flops / ($nclk_flops + $mclk_flops))}]
set nclk_chains [expr {min(max($nclk_chains, 1), $::chain_count - 1)}]
set chains_of [dict create nclk_occ $nclk_chains mclk_occ [expr {$::chain_count - $nclk_chains}]]

# Each domain is cut into vertical strips of equal count. A chain runs
# south through the west half of its strip and back north through the east
# half, so both its ends lie near the scan ports on the north edge.
proc strips {members count} {
  set sorted [lsort -integer -index 0 $members]
  set total  [llength $sorted]
  set chains {}
  for {set index 0} {$index < $count} {incr index} {
    set strip [lrange $sorted [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]
    set half  [expr {[llength $strip] / 2}]
    set down  [lsort -integer -decreasing -index 1 [lrange $strip 0 [expr {$half - 1}]]]
    set up    [lsort -integer -index 1 [lrange $strip $half end]]
    lappend chains [concat $down $up]
  }
  return $chains
}

set chains {}
dict for {domain members} $flops {
  foreach chain [strips $members [dict get $chains_of $domain]] {
    lappend chains [list [lindex $chain 0 0] $domain $chain]
  }
}
set chains [lsort -integer -index 0 $chains]

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

proc port_net {name} {
  set port [[ord::get_db_block] findBTerm $name]
  set net  [$port getNet]
  if {$net eq "NULL"} {
    set net [new_net $name]
    $port connect $net
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# A port buffer beside the pin, for the placer to legalize
proc port_buffer {name port} {
  set block  [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
  set core   [$block getCoreArea]
  set pin    [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# The RTL ties each scan_out low, and the flow buffered that tie at the
# port. The tie goes, and the port buffer takes the chain's last QN.
proc drive_scan_out {index net} {
  set port   "scan_out\[$index\]"
  set driver [driver_of [port_net $port]]
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
  } else {
    if {$driver ne ""} {
      $driver disconnect
    }
    set buffer [port_buffer "scan_out_buffer_$index" $port]
    [$buffer findITerm Y] connect [port_net $port]
    set input [$buffer findITerm A]
  }
  set old [$input getNet]
  $input disconnect
  $input connect $net
  if {$old ne "NULL"} {
    set tie [driver_of $old]
    if {$tie ne "" && [llength [$old getITerms]] == 1 && [string match TIE* [[[$tie getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$tie getInst]
      odb::dbNet_destroy $old
    }
  }
}

proc qn_net {inst} {
  set qn  [$inst findITerm QN]
  set net [$qn getNet]
  if {$net eq "NULL"} {
    set net [new_net "[$inst getName]_scan"]
    $qn connect $net
  }
  return $net
}

set index 0
foreach chain $chains {
  lassign $chain x domain members

  set buffer [port_buffer "scan_in_buffer_$index" "scan_in\[$index\]"]
  [$buffer findITerm A] connect [port_net "scan_in\[$index\]"]
  set net [new_net "scan_in_buffered_$index"]
  [$buffer findITerm Y] connect $net

  foreach member $members {
    set inst [lindex $member 2]
    [$inst findITerm SI] connect $net
    set net [qn_net $inst]
  }
  drive_scan_out $index $net

  puts [format "scan chain %2d  %-8s  %5d flops" $index $domain [llength $members]]
  incr index
}
