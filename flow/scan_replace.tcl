# ============================================================================
# scan_replace.tcl : functional flops to scan flops
# ============================================================================

source [file join [file dirname [info script]] scan_rules.tcl]

set block       [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# ----------------------------------------------------------------------------
# Swap DFFHQN for SDFH
# ----------------------------------------------------------------------------

# SDFH has more pins than DFFHQN, so each flop is rebuilt under its own
# name with the same nets. SI stays open until the chains are stitched
# after global placement. The FIFO crossing bounds name storage flops, so
# they are dropped first and read again once the flops are in place.
unset_path_exceptions -from [get_cells -hierarchical {*.storage*}]

set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour]} {
    continue
  }
  if {[scan_kept_plain $name]} {
    continue
  }
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_${flavour}]
  set scan   [odb::dbInst_create $block $master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan flops: $swapped"

# Crossing bounds on the rebuilt flops
source constraints/ports.sdc
source constraints/crossings.sdc
