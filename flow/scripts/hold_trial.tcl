# Hold repair after the tree, tried again on a saved tree stage without its
# hold buffers. TRIAL_MARGIN is the hold margin in ps, TRIAL_DELAY_CELLS=1
# frees HB1xp67 to HB4xp67, and TRIAL_SRAM_LEAD (ps) runs sram_clocks.tcl.
set platform $::env(PLATFORM_DIR)
read_db $::env(FLOW_DB)
define_corners slow fast
foreach {corner kit} {slow SS fast FF} {
  foreach vt {LVT SLVT} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${kit}_nldm_2*.lib*] { read_liberty -corner $corner $lib }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
}
set block [ord::get_db_block]
set names {}
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} { lappend names [$inst getName] }
}
if {[llength $names] > 0} { remove_buffers {*}$names }
set_dont_use $::env(FLOW_DONT_USE)

set ::clock_tree_built 1
read_sdc constraints/hondara_mtx.flow.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
estimate_parasitics -placement

if {[info exists ::env(TRIAL_SRAM_LEAD)]} {
  set ::sram_lead $::env(TRIAL_SRAM_LEAD)
  source flow/scripts/sram_clocks.tcl
}

# ends within the margin by pin, at each corner
proc ends_within {label margin} {
  foreach corner {fast slow} {
    set counts {}
    foreach end [sta::find_timing_paths -path_delay min -corner $corner -group_path_count 1000000 \
                   -endpoint_path_count 1 -slack_max $margin] {
      set pin [sta::get_full_name [[$end path] pin]]
      set kind [expr {[string match *u_ram/* $pin] ? "SRAM" : [lindex [split $pin /] end]}]
      dict incr counts $kind
    }
    puts "TRIAL $label $corner: ends under $margin ps: $counts"
  }
  puts [format "TRIAL %s worst setup %.1f ps" $label [expr {1e12 * [sta::worst_slack_cmd max]}]]
}

ends_within before $::env(TRIAL_MARGIN)
if {$::env(TRIAL_DELAY_CELLS)} {
  unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
}
repair_timing -hold -hold_margin $::env(TRIAL_MARGIN)
ends_within after 0
set count 0
set cells {}
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    incr count
    dict incr cells [[$inst getMaster] getName]
  }
}
puts "TRIAL hold buffers $count: $cells"
