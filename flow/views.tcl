# ============================================================================
# views.tcl : abstract LEF and netlists of dmc
# ============================================================================

read_db $::env(DMC_LAYOUT)

set views $::env(DMC_VIEWS)

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# Each occupied layer is blocked over the extent of its shapes. The block
# routes signals on M2 to M7 and its grid fills M8 and M9 with the supply
# pins, so only the blockages of M1 to M7 are kept. The tool also blocks
# the threshold-voltage implants, which no top-level router reads.
write_abstract_lef -bloat_occupied_layers $views/dmc_full.lef

set kept    {M1 M2 M3 M4 M5 M6 M7}
set channel [open $views/dmc_full.lef]
set lines   [split [read $channel] \n]
close $channel

set text     {}
set blocked  {}
set inside   0
set keep     1
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set inside 1
  } elseif {$inside && [regexp {^\s*END\s*$} $line]} {
    set inside 0
    set keep   1
  } elseif {$inside && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    set keep [expr {$layer in $kept}]
    if {$keep} {
      lappend blocked $layer
    }
  }
  if {!$inside || $keep} {
    lappend text $line
  }
}

if {[lsort $blocked] ne [lsort $kept]} {
  error "the abstract blocks [lsort $blocked], not [lsort $kept]"
}

set channel [open $views/dmc.lef w]
puts -nonewline $channel [join $text \n]
close $channel
file delete $views/dmc_full.lef

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# Taps, fill and decaps have no signal pin. They stay out of the logical
# netlist and are kept in the one with supply pins, which serves LVS.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $views/dmc.v
write_verilog -include_pwr_gnd $views/dmc_pg.v
