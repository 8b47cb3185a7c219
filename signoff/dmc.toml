# ============================================================================
# dmc.toml : sign-off configuration of the dmc block
# ============================================================================

include = "signoff/dmc.limits.toml"
design  = "design.json"
patience = 3

# ----------------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------------

[files]
synth = "build/flow/results/asap7/dmc/base/1_synth.v"
odb   = "build/flow/results/asap7/dmc/base/6_final.odb"
gds   = "build/flow/results/asap7/dmc/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0, test_capture_nclk = 0, test_capture_mclk = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low"
