# ============================================================================
# flow.sdc : implementation constraints of dmc
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name nclk -period  909 [get_ports nclk]
create_clock -name mclk -period 1111 [get_ports mclk]

# The register trees' clocks, named as in func.sdc. scan_clk is left out,
# so both trees are built and repaired from the functional clocks.
#
# func.sdc makes them clocks generated from the ports. The flow times two
# corners in one session, where a generated clock's source latency mixes
# them: on the routed full-1 database the flow's view put the DFI read
# capture clock 326 ps after the mclk edge at the fast corner, where one
# corner alone reads 245 ps, so hold repair padded the DFI inputs by about
# 80 ps (fast) too much and setup at the slow corner missed by 71 ps. Here
# they are clocks of their own at the multiplexer outputs, whose tree
# latency each corner computes alone, with the port-to-multiplexer latency
# of the fast corner (94 to 108 ps at sign-off on full-1) as source latency.
# At the slow corner that latency is about 170 ps, so the flow reads DFI
# input setup about 75 ps pessimistic and DFI output setup as much
# optimistic (those outputs kept 225 ps at SS on full-1).
create_clock -name nclk_occ -period  909 [get_pins {u_nclk_occ.u_mux/Y}]
create_clock -name mclk_occ -period 1111 [get_pins {u_mclk_occ.u_mux/Y}]
set_clock_latency -source 95 [get_clocks {nclk_occ mclk_occ}]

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
