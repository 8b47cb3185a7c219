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
# edge at the pin and strobes every output 3000 ps before the next edge.
# 1000 ps of hold covers the trees' insertion through either controller.
set shifted_inputs  [concat $mesh_inputs $dfi_inputs $scan_inputs]
set shifted_outputs [concat $mesh_outputs $dfi_outputs $scan_outputs]

set_input_delay  -clock scan_clk -max 3000 $shifted_inputs
set_input_delay  -clock scan_clk -min 1000 $shifted_inputs
set_output_delay -clock scan_clk -max 3000 $shifted_outputs
set_output_delay -clock scan_clk -min    0 $shifted_outputs
