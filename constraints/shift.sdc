# ============================================================================
# shift.sdc : scan shift mode of dmc
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# nclk and mclk still run and clock the controllers' own registers.
create_clock -name nclk     -period   909 [get_ports nclk]
create_clock -name mclk     -period  1111 [get_ports mclk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# Both multiplexers pass scan_clk, so both trees carry it. Method from
# "FPGA Timing Constraints Primer: Common XDC Pitfalls and a Static Timing
# Analysis Optimization Guide", section 2.2.
create_generated_clock -name nclk_occ -source [get_ports scan_clk] -master_clock scan_clk -divide_by 1 [get_pins {u_nclk_occ.u_mux/Y}]
create_generated_clock -name mclk_occ -source [get_ports scan_clk] -master_clock scan_clk -divide_by 1 [get_pins {u_mclk_occ.u_mux/Y}]

# 3% of the period for setup, after "Advanced ASIC Chip Synthesis", section 2.3
set_clock_uncertainty -setup  27 [get_clocks nclk]
set_clock_uncertainty -setup  33 [get_clocks mclk]
set_clock_uncertainty -setup 300 [get_clocks {scan_clk nclk_occ mclk_occ}]
set_clock_uncertainty -hold    8 [get_clocks {nclk mclk scan_clk nclk_occ mclk_occ}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shifting: both multiplexers on scan_clk, every scan flop loading SI
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Ports and exceptions
# ----------------------------------------------------------------------------

source constraints/ports.sdc
source constraints/crossings.sdc
source constraints/derates.sdc

# ----------------------------------------------------------------------------
# Tester budget
# ----------------------------------------------------------------------------

# The tester drives every input from 1000 to 3000 ps after the scan_clk
# edge and strobes every output 3000 ps before the next edge. Port budgets
# count from the mean clock arrival at the registers of the port's domain
# (the method of /opt/signoff/sdc.tcl, after the clocks, case analysis and
# loads): mesh ports from nclk_occ's, DFI ports from mclk_occ's, and each
# scan port from the domain of the chain it feeds or ends, found here from
# the first register it reaches through buffers (crossings.sdc lists each
# domain's registers). A scan port that reaches no register within eight
# cells (the netlist before stitching) is given nclk_occ's; it has no path
# to time.
set nclk_outside [at_mean_arrival nclk_occ]
set mclk_outside [at_mean_arrival mclk_occ]

proc shift_domain_of {port direction} {
  set domain [dict create]
  foreach cell $::nclk_registers { dict set domain [get_full_name $cell] nclk }
  foreach cell $::mclk_registers { dict set domain [get_full_name $cell] mclk }
  set from  [expr {$direction eq "in" ? "input" : "output"}]
  set onward [expr {$direction eq "in" ? "output" : "input"}]
  set nets  [get_nets -quiet [get_full_name $port]]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] ne $from} { continue }
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        if {[dict exists $domain $name]} { return [dict get $domain $name] }
        foreach out [get_pins -quiet -of_objects $cell -filter "direction == $onward"] {
          lappend next {*}[get_nets -quiet -of_objects $out]
        }
      }
    }
    set nets $next
  }
  return nclk
}

foreach {direction ports} [list in [concat $mesh_inputs $dfi_inputs $scan_inputs] \
                                out [concat $mesh_outputs $dfi_outputs $scan_outputs]] {
  foreach port $ports {
    set name [get_full_name $port]
    if {[string match mesh_* $name]} {
      set outside $nclk_outside
    } elseif {[string match dfi_* $name]} {
      set outside $mclk_outside
    } elseif {[shift_domain_of $port $direction] eq "mclk"} {
      set outside $mclk_outside
    } else {
      set outside $nclk_outside
    }
    if {$direction eq "in"} {
      set_input_delay  {*}$outside -max 3000 $port
      set_input_delay  {*}$outside -min 1000 $port
    } else {
      set_output_delay {*}$outside -max 3000 $port
      set_output_delay {*}$outside -min    0 $port
    }
  }
}
