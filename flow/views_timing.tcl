# ============================================================================
# views_timing.tcl : Liberty model of dmc at one corner and mode
# ============================================================================

# Each session loads one corner only, because with both loaded the fast
# model was written with the slow corner's clock-to-output.
set corner $::env(DMC_CORNER)
set mode   $::env(DMC_MODE)
set libs   $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl

# The flow's releases of the kit's libraries. SIMPLE_RVT_FF also has a
# later file with the same library name.
foreach lib [glob $libs/asap7sc7p5t_{AO,OA,SIMPLE}_{LVT,RVT,SLVT}_${corner}_nldm_211120.lib.gz \
                  $libs/asap7sc7p5t_INVBUF_{LVT,RVT,SLVT}_${corner}_nldm_220122.lib.gz \
                  $libs/asap7sc7p5t_SEQ_{LVT,RVT,SLVT}_${corner}_nldm_220123.lib] {
  read_liberty $lib
}
read_liberty $libs/fakeregfile_64x64.lib
read_liberty $libs/fakeregfile_128x64.lib

read_db $::env(DMC_LAYOUT)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# write_timing_model adds the driving cell of a clock port to every arc
# (about 25 ps), so set_driving_cell is ignored while the mode is read.
# The data ports lose theirs too, because the top's own drivers take
# their place.
rename set_driving_cell {}
proc set_driving_cell {args} {
  puts "views: set_driving_cell ignored"
}

read_sdc constraints/$mode.sdc

# The model has arcs only to clocks defined on ports. The generated clocks
# at the controllers' multiplexers are removed, so the port clocks reach
# the registers through the multiplexers, as case analysis selects. The
# SDC is read with ideal clocks, because OpenSTA crashes once a clock is
# removed that an input delay with a reference pin counts from. The model
# replaces every port delay in any case.
delete_generated_clock [get_clocks -filter is_generated==1 *]
set_propagated_clock [all_clocks]

# With test_mode at 0 the clock gates' SE is held high, which enables the
# kit's conditional CLK to GCLK arc. That arc has a fall only and disables
# the plain one, so no rising clock edge would reach the registers. In
# func mode test_mode is made a false path instead, and scan_en at 0 still
# selects the functional clocks.
if {$mode eq "func"} {
  unset_case_analysis [get_ports test_mode]
  set_false_path -from [get_ports test_mode]
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

set spef $::env(DMC_SPEF)
if {![file exists $spef]} {
  error "$spef is missing: extract the routed layout first"
}
read_spef $spef

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end

# Reference path for the model's clock-to-output
set port [get_ports $::env(DMC_PORT)]
report_checks -to $port -path_delay max -fields {slew cap} -digits 2
report_checks -to $port -path_delay min -fields {slew cap} -digits 2

# write_timing_model sets the derates aside while it times the block, so
# the model carries none. The reference path is reported that way too.
unset_timing_derate
puts "views: without derates"
report_checks -to $port -path_delay max -fields {slew cap} -digits 2
report_checks -to $port -path_delay min -fields {slew cap} -digits 2

# write_timing_model also sets the output loads aside and adds the load
# along each output table. Once the SPEF is read, the delay calculator
# keeps the load that it was read with, so the SDC's 5 fF would be counted
# twice (12 ps at SS on dfi_address[4]). The loads are removed and the
# SPEF read again before the model is written.
set_load 0 [all_outputs]
read_spef $spef

set liberty $::env(DMC_LIBERTY)
write_timing_model -library_name dmc_${corner}_${mode} -cell_name dmc $liberty

# The supplies are written as signal inputs, which neither the LEF nor a
# top-level checker expects. They are rewritten as supply pins.
set channel [open $liberty]
set text    [read $channel]
close $channel

if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
  error "$liberty has no nominal voltage"
}
regsub {(nom_voltage\s*:[^\n]*\n)} $text "\\1  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);\n" text
foreach {net type} {VDD primary_power VSS primary_ground} {
  if {![regsub "pin\\(\"$net\"\\) \\{\[^\}\]*\\}" $text \
          "pg_pin(\"$net\") \{\n      voltage_name : $net;\n      pg_type : $type;\n    \}" text]} {
    error "$liberty has no pin $net"
  }
}

set channel [open $liberty w]
puts -nonewline $channel $text
close $channel
