set platform $::env(PLATFORM_DIR)
read_db $::env(FLOW_DB)
define_corners slow fast
foreach {corner kit} {slow SS fast FF} {
  foreach vt {LVT SLVT} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${kit}_nldm_2*.lib*] { read_liberty -corner $corner $lib }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
read_spef -corner slow $::env(FLOW_SPEF)
read_spef -corner fast $::env(FLOW_SPEF)

# the paths that the ECO made: into and out of the new register, into run,
# and into the answer buffer's bit 1
set stop [get_cells $::env(ECO_REGISTER)]
set ends [list [get_pins -of_objects $stop -filter "direction == input"] \
  [get_pins {u_config.run$_DFFE_PP_/D}] [get_pins {u_config.answer_data[1]$_DFFE_PP_/D}] \
  [get_pins {u_config.spare_data[1]$_DFFE_PP_/D}]]
set out [open $::env(FLOW_REPORT) w]
puts $out "# written by eco/report_paths.tcl: $::env(FLOW_MODE) mode, extracted parasitics"
close $out
foreach {corner kind} {slow max fast min slow min} {
  report_checks -path_delay $kind -corner $corner -to [concat {*}$ends] -group_path_count 6 -format end >> $::env(FLOW_REPORT)
  report_checks -path_delay $kind -corner $corner -from $stop -group_path_count 4 -format end >> $::env(FLOW_REPORT)
  report_checks -path_delay $kind -corner $corner -to [get_pins -of_objects $stop -filter "direction == input"] >> $::env(FLOW_REPORT)
  report_checks -path_delay $kind -corner $corner -from $stop >> $::env(FLOW_REPORT)
}
