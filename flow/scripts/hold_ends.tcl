set database $::env(FLOW_DB)
set sdc $::env(FLOW_SDC)
set platform $::env(PLATFORM_DIR)
set mode $::env(FLOW_MODE)
set out_file $::env(FLOW_ENDS)

read_db $database
define_corners slow fast
foreach {corner kit} {slow SS fast FF} {
  foreach vt {LVT SLVT} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${kit}_nldm_2*.lib*] { read_liberty -corner $corner $lib }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
}

# hold buffers of the repair, listed before any are taken out
set block [ord::get_db_block]
set hold_names {}
set out [open $out_file.buffers w]
foreach inst [$block getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
  lappend hold_names [$inst getName]
  puts $out "[$inst getName]\t[[$inst getMaster] getName]"
}
close $out

# Slack before repair: the hold buffers go, and each string is joined again.
# remove_buffers with no names would strip every buffer, clock tree included.
if {[info exists ::env(FLOW_STRIP_HOLD)] && [llength $hold_names] > 0} {
  remove_buffers {*}$hold_names
}

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
if {$mode eq "shift"} {
  # as in report_timing.tcl: shift selected at the flops, clock gates free
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH* && name !~ spare_*"] -filter "lib_pin_name == SE"]
}
source $platform/setRC.tcl
if {[info exists ::env(FLOW_SPEF_SLOW)]} {
  read_spef -corner slow $::env(FLOW_SPEF_SLOW)
  read_spef -corner fast $::env(FLOW_SPEF_FAST)
} elseif {[info exists ::env(FLOW_GLOBAL_ROUTE)]} {
  global_route -congestion_iterations 30 -allow_congestion
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# one line for each end and corner within 60 ps of failing: slack, launch
# and capture clock arrival, in ps
set out [open $out_file w]
puts $out "corner\tend\tslack\tlaunch\tcapture\tdata\trequired\tstart"
foreach corner {fast slow} {
  set ends [sta::find_timing_paths -path_delay min -corner $corner -group_path_count 1000000 -endpoint_path_count 1 -slack_max 60]
  foreach end $ends {
    set pin [sta::get_full_name [[$end path] pin]]
    set start [sta::get_full_name [$end startpoint]]
    set launch [[lindex [$end points] 0] arrival]
    puts $out [format "%s\t%s\t%.2f\t%.2f\t%.2f\t%.2f\t%.2f\t%s" $corner $pin \
      [expr {[$end slack] * 1e12}] [expr {$launch * 1e12}] \
      [expr {[$end target_clk_delay] * 1e12}] [expr {[$end data_arrival_time] * 1e12}] \
      [expr {[$end data_required_time] * 1e12}] $start]
  }
}
close $out
puts "hold ends written to $out_file ([llength $hold_names] hold buffers in $database)"
