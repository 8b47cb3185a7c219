# ============================================================================
# pdn.tcl : power grid of dmc
# ============================================================================

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# M8 and M9 straps are the block's supply pins. M6 and M8 both run west
# to east, so sparse M7 straps join them (about 5% of M7's tracks).
# At a 21.6 um pitch the last VSS strap on M8 lay 12 um below the north
# edge, and run full-1 read 3.3% VSS drop at a clock buffer in the top row
# (its sign-off with the register files at their specified 3.0 mW); M8
# and M9 carry no signals, so both are at 10.8 um, which puts a strap of
# each net within 7 um of every edge and halves their resistance.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch  0.54 -offset  0     -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch  0.54 -offset  0     -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -pitch  5.4  -offset  0.300 -spacing  0.072
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch  5.4  -offset  0.513 -spacing  0.096
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 21.6  -offset 10.8   -spacing 10.256
add_pdn_stripe -grid core -layer M8 -width 1.6   -pitch 10.8  -offset  2.4   -spacing  3.8
add_pdn_stripe -grid core -layer M9 -width 1.6   -pitch 10.8  -offset  2.4   -spacing  3.8

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's default via arrays above M6 break the kit's cut spacing (V6,
# V7 and V8), so their pitch is set.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Register file grid
# ----------------------------------------------------------------------------

# The register files' supply pins are M4 bars across their full width. M5
# straps over each one reach every bar and join the core grid's M6.
define_pdn_grid -name register_files -macro -cells {fakeregfile_64x64 fakeregfile_128x64} \
  -voltage_domains CORE -halo {2.0 2.0 2.0 2.0} -grid_over_boundary

add_pdn_stripe -grid register_files -layer M5 -width 0.12 -pitch 2.0 -offset 0.5 -spacing 0.88

add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}
