# ============================================================================
# scan_rules.tcl : scan flop selection and clock tracing
# ============================================================================

# Registers of the synchronizers (both stages of dmc_sync) and of the two
# clock controllers stay plain and off the chains.
set ::scan_plain_patterns {*sync.stage1* *sync.stage2* u_nclk_occ.* u_mclk_occ.*}

# Controller outputs that root the two domains
set ::scan_domain_roots {u_nclk_occ.u_mux nclk_occ u_mclk_occ.u_mux mclk_occ}

proc scan_kept_plain {name} {
  foreach pattern $::scan_plain_patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Walk back from a net through buffers, inverters and clock gates to the
# driving instance, or to the port that drives it. Clock nets have
# thousands of pins, so each net is traced once.
proc net_source {net} {
  if {$net eq "NULL"} {
    return ""
  }
  set name [$net getName]
  if {![info exists ::net_sources($name)]} {
    set ::net_sources($name) [trace_source $net]
  }
  return $::net_sources($name)
}

proc trace_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [$inst getName]
    }
  }
  return ""
}

# nclk_occ or mclk_occ for a register, from the controller behind its clock
proc scan_domain {inst} {
  set root [net_source [[$inst findITerm CLK] getNet]]
  if {[dict exists $::scan_domain_roots $root]} {
    return [dict get $::scan_domain_roots $root]
  }
  return ""
}
