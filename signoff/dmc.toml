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
synth = "build/flow/results/asap7/dmc/base/1_2_yosys.v"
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
# Ports
# ----------------------------------------------------------------------------

# every input is driven by a BUFx4 of the flops' LVT flavour
[[timing.port]]
name   = "*"
driver = "BUFx4_ASAP7_75t_L"

# shift mode: the project's own budget on every port, 1 to 3 ns of the 10 ns
# scan_clk period on inputs and up to 3 ns on outputs
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [1.0, 3.0]
output_ns = [0.0, 3.0]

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
