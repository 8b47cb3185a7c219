# ============================================================================
# flow.sdc : implementation constraints of dmc
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name nclk -period  909 [get_ports nclk]
create_clock -name mclk -period 1111 [get_ports mclk]

# Functional masters, as in func.sdc. scan_clk is left out, so both trees
# are built and repaired from the functional clocks.
create_generated_clock -name nclk_occ -source [get_ports nclk] -master_clock nclk -divide_by 1 [get_pins {u_nclk_occ.u_mux/Y}]
create_generated_clock -name mclk_occ -source [get_ports mclk] -master_clock mclk -divide_by 1 [get_pins {u_mclk_occ.u_mux/Y}]

set_clock_uncertainty -setup 27 [get_clocks {nclk nclk_occ}]
set_clock_uncertainty -setup 33 [get_clocks {mclk mclk_occ}]
set_clock_uncertainty -hold   8 [get_clocks {nclk nclk_occ mclk mclk_occ}]

# ----------------------------------------------------------------------------
# Ports and exceptions
# ----------------------------------------------------------------------------

source constraints/ports.sdc
source constraints/interfaces.sdc
source constraints/crossings.sdc
source constraints/derates.sdc

# ----------------------------------------------------------------------------
# Test ports
# ----------------------------------------------------------------------------

# No case analysis here: with scan_en and test_mode free, every chain link
# from QN to SI is timed on the functional clocks and gets its hold repair.
# The mode SDCs hold both inputs constant.
set test_controls [get_ports {test_mode scan_en}]

set_max_delay   900 -ignore_clock_latency -from $test_controls
set_false_path  -hold                     -from $test_controls

# scan_in and scan_out carry data only while shifting, on scan_clk, which
# is not defined here.
set_max_delay   900 -ignore_clock_latency -from $scan_inputs
set_false_path  -hold                     -from $scan_inputs
set_max_delay   900 -ignore_clock_latency -to   $scan_outputs
set_false_path  -hold                     -to   $scan_outputs
