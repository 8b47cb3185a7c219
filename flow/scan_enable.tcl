# ============================================================================
# scan_enable.tcl : scan enable buffer tree by location
# ============================================================================

set block [ord::get_db_block]
set scan_enable [$block findBTerm scan_en]

# ----------------------------------------------------------------------------
# Present distribution
# ----------------------------------------------------------------------------

# The controllers sample scan_en through their own synchronizers and gate
# it in u_select. Those loads go back on the port buffer's net.
set tree_nets       {}
set tree_buffers    {}
set scan_pins       {}
set controller_pins {}

set nets [list [$scan_enable getNet]]
while {[llength $nets] > 0} {
  set nets [lassign $nets net]
  lappend tree_nets $net
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend tree_buffers $inst
      lappend nets [[$inst findITerm Y] getNet]
    } elseif {[[$iterm getMTerm] getName] eq "SE"} {
      lappend scan_pins $iterm
    } elseif {[string match u_?clk_occ.* $name]} {
      lappend controller_pins $iterm
    } else {
      error "scan_en reaches $name/[[$iterm getMTerm] getName], neither an SE pin nor a controller"
    }
  }
}

puts "scan_enable: [llength $tree_buffers] buffers, [llength $scan_pins] SE pins,\
      [llength $controller_pins] controller pins"

# ----------------------------------------------------------------------------
# Removal of the generic buffers
# ----------------------------------------------------------------------------

foreach iterm [concat $scan_pins $controller_pins] {
  $iterm disconnect
}
foreach inst $tree_buffers {
  odb::dbInst_destroy $inst
}
# The port net itself stays
foreach net [lrange $tree_nets 1 end] {
  odb::dbNet_destroy $net
}

# ----------------------------------------------------------------------------
# Clustering and buffers
# ----------------------------------------------------------------------------

# Cut a group of {x y iterm} points across its longer side until it holds
# at most max_count points within max_span on both sides. The cut follows
# the number of full groups needed, so leaves come out near max_count
# rather than near half of it.
proc bisect {points max_count max_span} {
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  set width  [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $points] <= $max_count && max($width, $height) <= $max_span} {
    return [list $points]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  set count  [expr {max(2, ([llength $sorted] + $max_count - 1) / $max_count)}]
  set half   [expr {[llength $sorted] * ($count / 2) / $count}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $max_count $max_span] \
                 [bisect [lrange $sorted $half end] $max_count $max_span]]
}

# A buffer goes on the member nearest the centroid rather than on the
# centroid itself, which can fall inside a register file.
proc anchor {cluster} {
  set count [llength $cluster]
  set x [expr {[tcl::mathop::+ {*}[lmap point $cluster {lindex $point 0}]] / $count}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $cluster {lindex $point 1}]] / $count}]
  set distances [lmap point $cluster {
    expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}
  }]
  set nearest [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
  return [lrange [lindex $cluster $nearest] 0 1]
}

proc drive {name cell x y loads} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set buffer [odb::dbInst_create $block $master scan_enable_buf_$name]
  set net    [odb::dbNet_create  $block scan_enable_net_$name]
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm Y] connect $net
  foreach iterm $loads {
    $iterm connect $net
  }
  return $buffer
}

proc point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no location"
  }
  return [list $x $y $iterm]
}

# ----------------------------------------------------------------------------
# Tree levels
# ----------------------------------------------------------------------------

set microns [$block getDbUnitsPerMicron]

# The platform estimates signal wires at 32 ohm/um, so the span of every
# net is bounded level by level. The last level gathers the tree into one
# buffer near the die centre, which keeps the port buffer's net to a run
# from the north edge down to the controllers.
# level  cell                  fanout  span (um)
set levels {
  {1     BUFx4f_ASAP7_75t_R    28       25}
  {2     BUFx8_ASAP7_75t_R      8       50}
  {3     BUFx8_ASAP7_75t_R      8       80}
  {4     BUFx12f_ASAP7_75t_R    4      120}
  {5     BUFx12f_ASAP7_75t_R    8      300}
}

set points [lmap iterm $scan_pins {point $iterm}]
foreach level $levels {
  lassign $level depth cell fanout span
  set clusters [bisect $points $fanout [expr {$span * $microns}]]
  set points {}
  set index 0
  foreach cluster $clusters {
    lassign [anchor $cluster] x y
    set buffer [drive ${depth}_$index $cell $x $y [lmap point $cluster {lindex $point 2}]]
    lappend points [list $x $y [$buffer findITerm A]]
    incr index
  }
  puts [format "scan_enable: level %d  %4d x %s" $depth [llength $clusters] $cell]
}

# ----------------------------------------------------------------------------
# Port buffer
# ----------------------------------------------------------------------------

# Beneath the pin on the north edge, in the top row
set pin  [[lindex [$scan_enable getBPins] 0] getBBox]
set core [$block getCoreArea]
set top_row [expr {[$core yMax] - [[[ord::get_db] findMaster BUFx12f_ASAP7_75t_R] getHeight]}]

set port_buffer [drive port BUFx12f_ASAP7_75t_R [$pin xCenter] $top_row \
                   [concat [lmap point $points {lindex $point 2}] $controller_pins]]
[$port_buffer findITerm A] connect [$scan_enable getNet]

# ----------------------------------------------------------------------------
# Power and legalization
# ----------------------------------------------------------------------------

global_connect
detailed_placement
check_placement
