# ============================================================================
# crossings.sdc : clock-domain crossings and asynchronous ports of dmc
# ============================================================================

# Every crossing gets a bound of 900 ps from launch to capture, clock
# latency left out, and no hold check, in every mode. A false path or clock
# group would remove the bound, and with it any check of the synchronizers.
# Method from "FPGA Timing Constraints Primer: Common XDC Pitfalls and a
# Static Timing Analysis Optimization Guide", sections 4.1 and 4.3.

# ----------------------------------------------------------------------------
# Synchronizers
# ----------------------------------------------------------------------------

set sync_first_stages [get_cells -hierarchical {*sync.stage1*}]

# First stages of dmc_sync (Gray pointers, restart handshake, scan_en into
# each controller) take an input asynchronous to their clock, as in
# "Digital Chip Timing Design in Practice: From Setup/Hold Violations to STA
# Sign-off", section 5.2.
set_max_delay   900 -ignore_clock_latency -to $sync_first_stages
set_false_path  -hold                     -to $sync_first_stages

# ----------------------------------------------------------------------------
# Crossing FIFO storage
# ----------------------------------------------------------------------------

set fifo_storage   [get_cells -hierarchical {*.storage*}]
set nclk_registers [all_registers -clock nclk_occ -cells]
set mclk_registers [all_registers -clock mclk_occ -cells]

proc clocked_among {cells registers} {
  set names {}
  foreach register $registers {
    dict set names [get_full_name $register] 1
  }
  set found {}
  foreach cell $cells {
    if {[dict exists $names [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  return $found
}

set nclk_storage [clocked_among $fifo_storage $nclk_registers]
set mclk_storage [clocked_among $fifo_storage $mclk_registers]

# dmc_xfifo storage is written on one clock and read on the other once its
# Gray pointer has passed a synchronizer. Only the paths into the other
# domain are bounded, so each storage register keeps its own hold check.
set_max_delay   900 -ignore_clock_latency -from $nclk_storage -to $mclk_registers
set_max_delay   900 -ignore_clock_latency -from $mclk_storage -to $nclk_registers
# Hold cut on the same crossing paths only
set_false_path  -hold                     -from $nclk_storage -to $mclk_registers
set_false_path  -hold                     -from $mclk_storage -to $nclk_registers

# ----------------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------------

# nrst_n and mrst_n assert at once in both domains (dmc_rst in each) and
# are released through the synchronizers, so they are bounded like a
# crossing. Reset release as in "FPGA Timing Constraints Primer: Common XDC
# Pitfalls and a Static Timing Analysis Optimization Guide", section 4.3.
set_max_delay   900 -ignore_clock_latency -from $reset_inputs
set_false_path  -hold                     -from $reset_inputs

# The capture selects are static for a whole pattern and reach only the
# controllers' own registers, which are clocked by the functional clocks.
set_max_delay   900 -ignore_clock_latency -from $static_test
set_false_path  -hold                     -from $static_test
