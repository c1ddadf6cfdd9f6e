set platform $::env(PLATFORM_DIR)
set corner $::env(VIEW_CORNER)
set report $::env(VIEW_REPORT)

# layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] { read_lef $lef }
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(VIEW_DEF)

# one corner, as the model was written
foreach vt {LVT SLVT} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*] { read_liberty $lib }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# The level above adds its own clock uncertainty, and sees the ports with
# ideal edges and the load that the model is read at. The load is set ahead
# of the parasitics, since a load set after them is not timed until they are
# read again.
set_clock_uncertainty 0 [all_clocks]
set_input_transition 0 [all_inputs]
set_load $::env(VIEW_LOAD) [all_outputs]

if {$::env(VIEW_SPEF) ne ""} {
  read_spef $::env(VIEW_SPEF)
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

# the registers' mean clock arrival, which the port budgets count from
set handle [open $report w]
foreach clock $::env(VIEW_CLOCKS) {
  if {[catch {mean_clock_arrival $clock} mean]} { set mean "none" }
  puts $handle "#### mean $clock $mean"
}
close $handle

proc section {report title} {
  set handle [open $report a]
  puts $handle "#### $title"
  close $handle
}

# with the constraints' derates, then without them
foreach pass {derated plain} {
  if {$pass eq "plain"} { unset_timing_derate }
  foreach port $::env(VIEW_INPUTS) {
    foreach edge {rise fall} {
      foreach delay {max min} {
        section $report "$pass input $port $edge $delay"
        report_checks -${edge}_from [get_ports $port] -path_delay $delay -format full -digits 3 >> $report
      }
    }
  }
  foreach port $::env(VIEW_OUTPUTS) {
    foreach edge {rise fall} {
      foreach delay {max min} {
        section $report "$pass output $port $edge $delay"
        report_checks -${edge}_to [get_ports $port] -path_delay $delay -format full -digits 3 >> $report
      }
    }
  }
  foreach clock $::env(VIEW_CLOCKS) {
    section $report "$pass clock $clock"
    report_clock_latency -clocks $clock -digits 3 >> $report
  }
}
