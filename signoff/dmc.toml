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
odb   = "build/flow/results/asap7/dmc/eco/6_final.odb"
gds   = "build/flow/results/asap7/dmc/eco/6_final.gds"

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

# The platform's register files have one (typical) view, read at every
# corner. Sign-off reads a copy made by flow/macro_lib.py ('make macro-libs'):
# the same timing, with the placeholder internal energy (5.4 mW a macro on
# the workload, whatever its traffic) set to 0, so that each register file
# counts the specified 3.0 mW of [power] once.

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]
lib   = { slow = "build/macros/fakeregfile_64x64.lib", typical = "build/macros/fakeregfile_64x64.lib", fast = "build/macros/fakeregfile_64x64.lib" }

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]
lib   = { slow = "build/macros/fakeregfile_128x64.lib", typical = "build/macros/fakeregfile_128x64.lib", fast = "build/macros/fakeregfile_128x64.lib" }

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Activity from the workload run. Each register file draws 1.5 mW per
# active port, two ports each. The supplies are fed at the block's M9 pins.
[power]
mode = "func"
macro_mw.fakeregfile_64x64  = 3.0
macro_mw.fakeregfile_128x64 = 3.0

# ----------------------------------------------------------------------------
# Constant outputs
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["dfi_address[28]", "dfi_address[29]", "dfi_address[30]", "dfi_address[31]", "dfi_address[32]",
          "dfi_address[33]", "dfi_address[34]", "dfi_address[35]", "dfi_address[36]",
          "dfi_address[37]", "dfi_address[38]", "dfi_address[39]", "dfi_address[40]",
          "dfi_address[41]", "dfi_address[42]", "dfi_address[43]", "dfi_address[44]",
          "dfi_address[45]", "dfi_address[46]", "dfi_address[47]", "dfi_address[48]",
          "dfi_address[49]", "dfi_address[50]", "dfi_address[51]", "dfi_address[52]",
          "dfi_address[53]", "dfi_address[54]", "dfi_address[55]", "dfi_cs_n[1]", "dfi_cs_n[2]",
          "dfi_cs_n[3]"]
reason = "commands leave in phase 0 and phase 1 only, and phases 1 to 3 keep chip select high; phases 2 and 3 carry 0 (dmc interface, section 8.1)"

[[allow]]
what   = "constant_output"
names  = ["dfi_address[11]", "dfi_address[12]", "dfi_address[13]"]
reason = "no command uses bits 13 to 11 of phase 0, which are 0 (dmc interface, section 8.1)"

[[allow]]
what   = "constant_output"
names  = ["dfi_wrdata[39]", "dfi_wrdata[79]", "dfi_wrdata[119]", "dfi_wrdata[159]", "dfi_wrdata[199]",
          "dfi_wrdata[239]", "dfi_wrdata[279]", "dfi_wrdata[319]"]
reason = "check bit 7 of every beat is 0, because no column of the check matrix has bit 7 set (dmc interface, section 8.4)"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0, test_capture_nclk = 0, test_capture_mclk = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# Synthesis shares the top bit of each Gray pointer with the binary count,
# so write_ptr[3] stands for write_gray[3].
[[crossing]]
scheme = "synchroniser"
from   = ["u_ins_fifo.write_gray", "u_ins_fifo.write_ptr[3]", "u_ins_fifo.read_gray",
          "u_free_fifo.write_gray", "u_free_fifo.write_ptr[3]", "u_free_fifo.read_gray",
          "u_rdesc_fifo.write_gray", "u_rdesc_fifo.write_ptr[3]", "u_rdesc_fifo.read_gray",
          "u_rline_fifo.write_gray", "u_rline_fifo.write_ptr[3]", "u_rline_fifo.read_gray",
          "u_wline_fifo.write_gray", "u_wline_fifo.write_ptr[3]", "u_wline_fifo.read_gray",
          "u_admit.state[3]", "u_sched.m_ack"]
reason = "Gray pointers of the five crossing FIFOs, and the restart handshake levels n_req and m_ack, each into a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from   = ["nrst_n"]
to     = ["u_nrst.stage1", "u_nrst.stage2", "u_nrst_seen.stage1", "u_nrst_seen.stage2"]
reason = "asserted asynchronously, released through a two-stage synchronizer in each domain"

[[crossing]]
scheme = "reset"
from   = ["mrst_n"]
to     = ["u_mrst.stage1", "u_mrst.stage2", "u_mrst_seen.stage1", "u_mrst_seen.stage2"]
reason = "asserted asynchronously, released through a two-stage synchronizer in each domain"

[[crossing]]
scheme = "qualified"
from   = ["u_ins_fifo.storage", "u_free_fifo.storage", "u_rdesc_fifo.storage",
          "u_rline_fifo.storage", "u_wline_fifo.storage"]
reason = "FIFO words, read only behind the synchronized write pointer of their own FIFO"

[[crossing]]
scheme = "static"
from   = ["test_capture_nclk", "test_capture_mclk"]
reason = "set by the tester while shifting and held through the capture; each controller samples it only after the synchronized scan_en falls"
