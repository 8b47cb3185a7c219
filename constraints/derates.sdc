# ============================================================================
# derates.sdc : on-chip variation of dmc
# ============================================================================

# ----------------------------------------------------------------------------
# Cells and nets
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Register files
# ----------------------------------------------------------------------------

# The register files have a typical view only, so their arcs carry twice
# the cells' margin.
set register_files [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]

set_timing_derate -early 0.90 -cell_delay $register_files
set_timing_derate -late  1.10 -cell_delay $register_files
