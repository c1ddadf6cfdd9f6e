read_db $::env(FLOW_DB)
set block [ord::get_db_block]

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
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} { return [$inst getName] }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# the register or port that a scan input shifts from, through buffers
proc shift_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 40} {incr depth} {
    if {[llength [$net getBTerms]] > 0} { return [list port [[lindex [$net getBTerms] 0] getName]] }
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV)} $master]} {
      set net [[$inst findITerm A] getNet]
      continue
    }
    return [list register $inst]
  }
  return ""
}

set hops 0
set across 0
set other_leaf 0
set from_ports 0
set from_other 0
set out [open $::env(FLOW_HOPS) w]
puts $out "end\tstart\tend_gate\tstart_gate\tend_leaf\tstart_leaf"
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set source [shift_source [$inst findITerm SI]]
  if {[lindex $source 0] ne "register"} {
    incr from_ports
    continue
  }
  set start [lindex $source 1]
  if {![string match SDFH* [[$start getMaster] getName]]} {
    incr from_other
    utl::warn FLW 960 "[$inst getName]/SI shifts from [$start getName] ([[$start getMaster] getName])"
    continue
  }
  set end_clock [$inst findITerm CLK]
  set start_clock [$start findITerm CLK]
  set end_gate [gate_of $end_clock]
  set start_gate [gate_of $start_clock]
  set end_leaf [[$end_clock getNet] getName]
  set start_leaf [[$start_clock getNet] getName]
  incr hops
  if {$end_gate ne $start_gate} { incr across }
  if {$end_leaf ne $start_leaf} { incr other_leaf }
  puts $out "[$inst getName]/SI\t[$start getName]\t$end_gate\t$start_gate\t$end_leaf\t$start_leaf"
}
close $out
puts "shift hops $hops: $across between the subtrees of different clock gates, $other_leaf between different leaf nets, $from_ports from scan_in ports, $from_other from other cells"
