# ============================================================================
# report_modes.tcl : placed timing of one mode and corner
# ============================================================================

# Ideal clocks and placement parasitics: a guide between the flow's own
# SDC and sign-off, which alone judges slack.
set corner $::env(DMC_CORNER)
set libs   $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

foreach lib [glob $libs/asap7sc7p5t_*_{LVT,RVT,SLVT}_${corner}_nldm_2*.lib*] {
  read_liberty $lib
}
read_liberty $libs/fakeregfile_64x64.lib
read_liberty $libs/fakeregfile_128x64.lib

read_db $::env(DMC_LAYOUT)
read_sdc constraints/$::env(DMC_MODE).sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

puts "mode $::env(DMC_MODE) corner $corner"
report_wns
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay max -fields {fanout cap slew}
