# ============================================================================
# check_floorplan.tcl : placed layout against floorplan and scan targets
# ============================================================================

source [file join [file dirname [info script]] scan_rules.tcl]

set failures 0

proc verdict {ok message} {
  if {$ok} {
    puts "pass  $message"
  } else {
    puts "FAIL  $message"
    incr ::failures
  }
}

proc some {names} {
  return "[llength $names]: [lrange $names 0 4][expr {[llength $names] > 5 ? " ..." : ""}]"
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# ----------------------------------------------------------------------------
# Flow settings and layout
# ----------------------------------------------------------------------------

set settings {}
set config [open $::env(DMC_CONFIG)]
foreach line [split [read $config] "\n"] {
  if {[regexp {^export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config

set layout $::env(DMC_LAYOUT)
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  set lefs $::env(FLOW_HOME)/platforms/asap7/lef
  read_lef $lefs/asap7_tech_1x_201209.lef
  foreach lef [list {*}[glob $lefs/asap7sc7p5t_28_*_1x_220121a.lef] $lefs/fakeregfile_64x64.lef $lefs/fakeregfile_128x64.lef] {
    read_lef $lef
  }
  read_def $layout
}

set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]
puts "layout $layout"

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# Cells, taps and macros over the core. The routed target is 52%, and the
# tree, hold buffers and repair still have to fit, so placement stays below.
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / ([um [$core dx]] * [um [$core dy]])}]
verdict [expr {$utilization < 52.0}] [format "utilization %.1f%% of the core, below 52%%" $utilization]

# ----------------------------------------------------------------------------
# Register files
# ----------------------------------------------------------------------------

proc macro_in {wrapper} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "$wrapper.*" [$inst getName]]} {
      return $inst
    }
  }
  return ""
}

set pairs {
  u_rdb0       u_rdb1
  u_rdb2       u_rdb3
  u_rq_payload u_wq_payload
  u_wdb0       u_wdb1
  u_wdb2       u_wdb3
}

# Facing pairs: west one MY (pins east), east one R0 (pins west), level,
# at least 10 um of channel between the pin edges
foreach {west east} $pairs {
  set west_macro [macro_in $west]
  set east_macro [macro_in $east]
  if {$west_macro eq "" || $east_macro eq ""} {
    verdict 0 "register files of $west and $east found"
    continue
  }
  set west_box [$west_macro getBBox]
  set east_box [$east_macro getBBox]
  set channel  [um [expr {[$east_box xMin] - [$west_box xMax]}]]
  set facing   [expr {[$west_macro getOrient] eq "MY" && [$east_macro getOrient] eq "R0"}]
  set level    [expr {[$west_box yMin] == [$east_box yMin]}]
  verdict [expr {$facing && $level && $channel >= 10.0}] \
    [format "%s %s and %s %s face each other across %.1f um" $west [$west_macro getOrient] $east [$east_macro getOrient] $channel]

  # Soft blockage over the channel
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] && [$box xMin] <= [$west_box xMax] && [$box xMax] >= [$east_box xMin]
        && [$box yMin] <= [$west_box yMin] && [$box yMax] >= [$west_box yMax]} {
      set covered 1
    }
  }
  verdict $covered "soft blockage over the channel of $west and $east"
}

# Bands: read data north, payload in the middle, write data south and
# within 90 um of the east edge
set north  [macro_in u_rdb0]
set middle [macro_in u_rq_payload]
set south  [macro_in u_wdb0]
if {$north ne "" && $middle ne "" && $south ne ""} {
  verdict [expr {[[$north getBBox] yMin] >= [[$middle getBBox] yMax] && [[$middle getBBox] yMin] >= [[$south getBBox] yMax]}] \
    "read-data, payload and write-data register files in north, middle and south bands"
}
set far {}
foreach wrapper {u_wdb0 u_wdb1 u_wdb2 u_wdb3} {
  set macro [macro_in $wrapper]
  if {$macro eq "" || [um [expr {[$die xMax] - [[$macro getBBox] xMin]}]] > 90.0} {
    lappend far $wrapper
  }
}
verdict [expr {[llength $far] == 0}] "write-data register files within 90 um of the east edge ([llength $far] beyond)"

# Keep-outs: no row within the halo of a register file
set halo_x [ord::microns_to_dbu [dict get $settings MACRO_ROWS_HALO_X]]
set halo_y [ord::microns_to_dbu [dict get $settings MACRO_ROWS_HALO_Y]]
set crowded {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [$box xMax] + $halo_x && [$row_box xMax] > [$box xMin] - $halo_x
        && [$row_box yMin] < [$box yMax] + $halo_y && [$row_box yMax] > [$box yMin] - $halo_y} {
      lappend crowded [$inst getName]
      break
    }
  }
}
verdict [expr {[llength $crowded] == 0}] "rows kept out of every register file's halo (crowded [some $crowded])"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set min_layer [[[$block getTech] findLayer [dict get $settings MIN_ROUTING_LAYER]] getRoutingLevel]
set max_layer [[[$block getTech] findLayer [dict get $settings MAX_ROUTING_LAYER]] getRoutingLevel]

set misplaced {}
set off_layer {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[regexp {^(mesh_|busy_|nclk$|nrst_n$)} $name]} {
    set side west
  } elseif {[regexp {^(dfi_|mclk$|mrst_n$)} $name]} {
    set side east
  } else {
    set side north
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend misplaced $name
    continue
  }
  set box [[lindex $bpins 0] getBBox]
  set on_side [switch $side {
    west  { expr {[$box xMin] == [$die xMin]} }
    east  { expr {[$box xMax] == [$die xMax]} }
    north { expr {[$box yMax] == [$die yMax]} }
  }]
  if {!$on_side} {
    lappend misplaced "$name (not $side)"
  }
  set level [[[lindex [[lindex $bpins 0] getBoxes] 0] getTechLayer] getRoutingLevel]
  if {$level < $min_layer || $level > $max_layer} {
    lappend off_layer $name
  }
}
verdict [expr {[llength $misplaced] == 0}] "mesh and busy pins west, DFI east, scan and test north (misplaced [some $misplaced])"
verdict [expr {[llength $off_layer] == 0}] "pins on the signal layers (outside [some $off_layer])"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

set chain_count 32
set scan_flops  {}
set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    lappend scan_flops [$inst getName]
  } elseif {[string match DFFHQN* $master] && ![scan_kept_plain [$inst getName]]} {
    lappend plain_flops [$inst getName]
  }
}
verdict [expr {[llength $plain_flops] == 0}] "every functional flop is a scan flop (plain [some $plain_flops])"

# Each chain is traced back from its scan_out through buffers to scan_in
set on_chain  [dict create]
set chains_of [dict create nclk_occ {} mclk_occ {}]
set broken    {}
for {set index 0} {$index < $chain_count} {incr index} {
  set members {}
  set domains {}
  set source [net_source [[$block findBTerm "scan_out\[$index\]"] getNet]]
  while {[set inst [$block findInst $source]] ne "NULL" && [string match SDFH* [[$inst getMaster] getName]]} {
    if {[dict exists $on_chain $source]} {
      break
    }
    dict set on_chain $source $index
    lappend members $source
    dict set domains [scan_domain $inst] 1
    set source [net_source [[$inst findITerm SI] getNet]]
  }
  set domain [lindex [dict keys $domains] 0]
  if {$source ne "scan_in\[$index\]" || [llength $members] == 0 || [dict size $domains] != 1 || $domain eq ""} {
    lappend broken "$index ([llength $members] flops, domains [dict keys $domains], starts at $source)"
    continue
  }
  dict lappend chains_of $domain [llength $members]
}
verdict [expr {[llength $broken] == 0}] "$chain_count chains from scan_in to scan_out, each within one domain (broken [some $broken])"

set missing [expr {[llength $scan_flops] - [dict size $on_chain]}]
verdict [expr {$missing == 0}] "every scan flop on a chain ($missing left off)"

# Split in proportion to each domain's flops, balanced within each
set nclk_lengths [dict get $chains_of nclk_occ]
set mclk_lengths [dict get $chains_of mclk_occ]
set nclk_flops   [tcl::mathop::+ 0 {*}$nclk_lengths]
set mclk_flops   [tcl::mathop::+ 0 {*}$mclk_lengths]
if {$nclk_flops + $mclk_flops > 0} {
  set expected [expr {round(double($chain_count) * $nclk_flops / ($nclk_flops + $mclk_flops))}]
  verdict [expr {abs([llength $nclk_lengths] - $expected) <= 1}] \
    "nclk_occ has [llength $nclk_lengths] chains and mclk_occ [llength $mclk_lengths], for $nclk_flops and $mclk_flops flops"
}
foreach {domain lengths} [list nclk_occ $nclk_lengths mclk_occ $mclk_lengths] {
  if {[llength $lengths]} {
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest  [tcl::mathfunc::max {*}$lengths]
    verdict [expr {$longest - $shortest <= 1}] "$domain chains balanced, $shortest to $longest flops"
  }
}

# scan_en reaches every scan flop
set unenabled {}
foreach name $scan_flops {
  if {[net_source [[[$block findInst $name] findITerm SE] getNet]] ne "scan_en"} {
    lappend unenabled $name
  }
}
verdict [expr {[llength $unenabled] == 0}] "scan_en drives every scan enable (not [some $unenabled])"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

verdict [expr {[dict get $settings MIN_ROUTING_LAYER] eq "M2" && [dict get $settings MAX_ROUTING_LAYER] eq "M7"}] \
  "signals on [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER], as planned M2 to M7"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"
