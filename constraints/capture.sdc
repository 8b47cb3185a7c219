# ============================================================================
# capture.sdc : at-speed capture mode of dmc
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name nclk -period  909 [get_ports nclk]
create_clock -name mclk -period 1111 [get_ports mclk]

# Each controller passes two functional-rate pulses from its gate, so the
# generated clocks keep the functional masters. Method from "FPGA Timing
# Constraints Primer: Common XDC Pitfalls and a Static Timing Analysis
# Optimization Guide", section 2.2.
create_generated_clock -name nclk_occ -source [get_ports nclk] -master_clock nclk -divide_by 1 [get_pins {u_nclk_occ.u_mux/Y}]
create_generated_clock -name mclk_occ -source [get_ports mclk] -master_clock mclk -divide_by 1 [get_pins {u_mclk_occ.u_mux/Y}]

# 3% of the period for setup, after "Advanced ASIC Chip Synthesis", section 2.3
set_clock_uncertainty -setup 27 [get_clocks {nclk nclk_occ}]
set_clock_uncertainty -setup 33 [get_clocks {mclk mclk_occ}]
set_clock_uncertainty -hold   8 [get_clocks {nclk nclk_occ mclk mclk_occ}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Launch-off-capture: the controllers are in test mode with scan_en low,
# so both multiplexers take the gated functional clocks and every scan
# flop loads D.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Ports and exceptions
# ----------------------------------------------------------------------------

source constraints/ports.sdc
source constraints/interfaces.sdc
source constraints/crossings.sdc
source constraints/derates.sdc

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# scan_in and scan_out carry data only while shifting. Here the chains' last
# flops still toggle scan_out, and no receiver samples it, so both are
# bounded like asynchronous ports.
set_max_delay   900 -ignore_clock_latency -from $scan_inputs
set_false_path  -hold                     -from $scan_inputs
set_max_delay   900 -ignore_clock_latency -to   $scan_outputs
set_false_path  -hold                     -to   $scan_outputs
