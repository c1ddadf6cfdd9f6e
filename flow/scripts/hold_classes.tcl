set platform $::env(PLATFORM_DIR)
read_db $::env(FLOW_DB)
set block [ord::get_db_block]

# fast corner alone, func mode, on the flow's extraction
foreach vt {LVT SLVT} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_FF_nldm_2*.lib*] { read_liberty $lib }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
set ::clock_tree_built 1
read_sdc constraints/hondara_mtx.func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(FLOW_SPEF)

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# first clock gate above a clock pin, through the tree's buffers and inverters
proc gate_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 40} {incr depth} {
    if {[llength [$net getBTerms]] > 0} { return [[lindex [$net getBTerms] 0] getName] }
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} { return [$inst getName] }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set count $::env(FLOW_HOLD_ENDS)
set out [open $::env(FLOW_HOLD_CLASSES) w]
puts $out "slack_ps\tclass\tstart\tend"
set classes {}
foreach path_end [find_timing_paths -path_delay min -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
  set slack [expr {[$path_end slack] * 1e12}]
  set end_name [get_full_name [$path_end pin]]
  set start_name [get_full_name [[[$path_end path] start_path] pin]]
  set end_iterm [$block findITerm $end_name]
  set start_iterm [$block findITerm $start_name]
  if {$end_iterm eq "NULL"} {
    set class "output port"
  } elseif {$start_iterm eq "NULL"} {
    set class "input port"
  } else {
    set end_inst [$end_iterm getInst]
    set start_inst [$start_iterm getInst]
    set end_clock [$end_inst findITerm CLK]
    set start_clock [$start_inst findITerm CLK]
    set pin [[$end_iterm getMTerm] getName]
    if {$end_clock eq "NULL" || $start_clock eq "NULL"} {
      set class "$pin, SRAM"
    } else {
      set same_leaf [expr {[[$end_clock getNet] getName] eq [[$start_clock getNet] getName]}]
      set same_gate [expr {[gate_of $end_clock] eq [gate_of $start_clock]}]
      set place [expr {$same_leaf ? "one leaf" : ($same_gate ? "leaves of one gate" : "between gate subtrees")}]
      if {[string match *_sync.stage* [$start_inst getName]]} {
        set class "$pin, synchronizer stage, $place"
      } else {
        set class "$pin, $place"
      }
    }
  }
  dict incr classes $class
  puts $out [format "%.1f\t%s\t%s\t%s" $slack $class $start_name $end_name]
}
puts $out ""
dict for {class number} $classes { puts $out "$number\t$class" }
close $out
