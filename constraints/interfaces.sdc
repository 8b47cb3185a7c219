# ============================================================================
# interfaces.sdc : mesh and DFI budgets of dmc
# ============================================================================

# ----------------------------------------------------------------------------
# Mesh and busy level (nclk)
# ----------------------------------------------------------------------------

# The mesh stop hangs on the same nclk spine, so its 380 ps count from the
# mean arrival at this block's registers. Input and output delays as in
# "FPGA Timing Constraints Primer: Common XDC Pitfalls and a Static Timing
# Analysis Optimization Guide", sections 3.1 and 3.2.
set mesh_clock [at_mean_arrival nclk_occ]

set_input_delay  {*}$mesh_clock -max 380 $mesh_inputs
set_input_delay  {*}$mesh_clock -min   0 $mesh_inputs
set_output_delay {*}$mesh_clock -max 380 $mesh_outputs
set_output_delay {*}$mesh_clock -min   0 $mesh_outputs

# ----------------------------------------------------------------------------
# DFI (mclk)
# ----------------------------------------------------------------------------

# The PHY sources mclk, so the DFI counts from the mclk edge at the pin.
set_input_delay  -clock mclk -max 500 $dfi_inputs
set_input_delay  -clock mclk -min  40 $dfi_inputs
set_output_delay -clock mclk -max 500 $dfi_outputs
set_output_delay -clock mclk -min -30 $dfi_outputs
