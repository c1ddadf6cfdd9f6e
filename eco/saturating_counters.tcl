set db [ord::get_db]
read_db $::env(ECO_START)
set block [ord::get_db_block]
set_thread_count $::env(ECO_THREADS)

# routing as the flow set it, and a session of edits that the router
# finishes at its end
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental
set report [open $::env(ECO_REPORT) w]
set cells_before [llength [$block getInsts]]

# registers by their names in the RTL
set registers [dict create]
set doubled [dict create]
foreach inst [$block getInsts] {
  set name [string map {"\\" ""} [$inst getName]]
  set cut [string first {$_DFF} $name]
  if {$cut < 0} continue
  set plain [string range $name 0 [expr {$cut - 1}]]
  if {[dict exists $registers $plain]} {
    dict set doubled $plain 1
  }
  dict set registers $plain $inst
}

proc register {name} {
  if {![dict exists $::registers $name]} { utl::error ECO 1 "no register $name" }
  if {[dict exists $::doubled $name]} { utl::error ECO 2 "register $name is doubled" }
  return [dict get $::registers $name]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { utl::error ECO 3 "[$inst getName]/$pin is open" }
  return $net
}

# new cells and nets
set added {}
set net_count 0
proc add_net {} {
  incr ::net_count
  return [odb::dbNet_create $::block "eco_net_$::net_count"]
}

proc add_cell {master name connections} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} { utl::error ECO 4 "no cell $master" }
  set inst [odb::dbInst_create $::block $cell $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  lappend ::added $inst
  return $inst
}

set gate_count 0
proc gate {master args} {
  incr ::gate_count
  set output [add_net]
  add_cell ${master}_ASAP7_75t_L "eco_gate_$::gate_count" [concat $args [list Y $output]]
  return $output
}

# Every flip-flop here has QN alone. Q is taken from an inverter that
# already hangs on QN, or from a new one.
proc q_of {inst} {
  set inverted [pin_net $inst QN]
  foreach iterm [$inverted getITerms] {
    set load [$iterm getInst]
    if {[string match INVx* [[$load getMaster] getName]] && [$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "A"} {
      set output [[$load findITerm Y] getNet]
      if {$output ne "NULL"} { return $output }
    }
  }
  return [gate INVx2 A $inverted]
}

proc move_loads {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

proc signal_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { lappend found $iterm }
  }
  return $found
}

# free area around the decoder
# Fill and decap cells are the only room that new cells can take without
# moving a placed cell.
set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {[string match {u_config.*} [$inst getName]]} {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
}
set units [$block getDbUnitsPerMicron]
set box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
set logic_area 0.0
set fill_area 0.0
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  if {$x < [lindex $box 0] || $x > [lindex $box 2] || $y < [lindex $box 1] || $y > [lindex $box 3]} continue
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  if {[$master getType] eq "CORE_SPACER"} {
    set fill_area [expr {$fill_area + $area}]
  } elseif {[$master getType] ne "CORE_WELLTAP"} {
    set logic_area [expr {$logic_area + $area}]
  }
}
puts $report [format "decoder region %.1f %.1f %.1f %.1f um: cells %.1f um2, fill and decap %.1f um2" \
  {*}[lmap value $box {expr {double($value) / $units}}] $logic_area $fill_area]

# counters: register name, flag name, write address
set counters {}
for {set agent 0} {$agent < 8} {incr agent} {
  for {set class 0} {$class < 5} {incr class} {
    set index [expr {$agent * 5 + $class}]
    lappend counters [list verdict_counter [expr {$index * 16}] "verdict_saturated\[$index\]" [expr {0x40 + 8 * $agent + $class}]]
  }
}
foreach {name address} {dropped 0x08 logged 0x09 discarded 0x0a peak_checks 0x0b peak_cycles 0x0c} {
  lappend counters [list ${name}_counter 0 ${name}_saturated [expr {$address}]]
}

proc counter_bit {counter bit} {
  lassign $counter name base
  return [register "u_config.$name\[[expr {$base + $bit}]\]"]
}

# write decode of the counter stage
set stage_valid [q_of [register u_config.counter_stage_valid]]
set stage_write [q_of [register u_config.counter_stage_record\[29\]]]
for {set bit 0} {$bit < 8} {incr bit} {
  set record [register "u_config.counter_stage_record\[[expr {16 + $bit}]\]"]
  set write_one($bit) [q_of $record]
  set write_zero($bit) [pin_net $record QN]
}
# The reset's own inverter already drives the block's reset tree, so the
# new flags get a strong inverter of their own.
set reset [gate INVx6 A [pin_net [register u_obs_fifo.core_reset] QN]]

set counter_write [gate AND2x2 A $stage_valid B $stage_write]
set count_bank [gate AND3x1 A $counter_write B $write_zero(7) C $write_one(6)]
for {set agent 0} {$agent < 8} {incr agent} {
  set bits {}
  foreach bit {5 4 3} {
    lappend bits [expr {($agent >> ($bit - 3)) & 1 ? $write_one($bit) : $write_zero($bit)}]
  }
  set agent_write($agent) [gate AND4x1 A $count_bank B [lindex $bits 0] C [lindex $bits 1] D [lindex $bits 2]]
}
for {set class 0} {$class < 5} {incr class} {
  set bits {}
  foreach bit {2 1 0} {
    lappend bits [expr {($class >> $bit) & 1 ? $write_one($bit) : $write_zero($bit)}]
  }
  set low_write($class) [gate AND3x1 A [lindex $bits 0] B [lindex $bits 1] C [lindex $bits 2]]
}
set figure_page [gate AND5x1 A $counter_write B $write_zero(7) C $write_zero(6) D $write_zero(5) E $write_zero(4)]
set figure_write [gate AND2x2 A $figure_page B $write_one(3)]

# flags
# A flag sets on a carry out of bit 15, which for a step below 2^15 is bit
# 15 falling: Q15 and not D15. D15 holds the write data under a write and 0
# under reset, so both are masked by the write-or-reset term.
set flag_count 0
foreach counter $counters {
  lassign $counter name base flag address
  set top [counter_bit $counter 15]
  if {$address >= 0x40} {
    set offset [expr {$address - 0x40}]
    set selected [list A1 $agent_write([expr {$offset >> 3}]) A2 $low_write([expr {$offset & 7}])]
  } else {
    set selected [list A1 $figure_write A2 $low_write([expr {$address - 0x08}])]
  }
  set write_or_reset [gate AO21x1 {*}$selected B $reset]
  set flag_next [add_net]
  set flag_out [add_net]
  set flop [add_cell SDFHx1_ASAP7_75t_L "u_config.[string map {"\[" "\\\[" "\]" "\\\]"} $flag]\$_DFF_P_" \
    [list CLK [pin_net $top CLK] SE [pin_net $top SE] SI [pin_net $top SI] D $flag_next QN $flag_out]]
  # the flag goes into the chain just ahead of its counter's top bit
  [$top findITerm SI] disconnect
  [$top findITerm SI] connect $flag_out
  set key [expr {$name eq "verdict_counter" ? "verdict_counter_[expr {$base / 16}]" : $name}]
  set flags($key) [list $flop $flag_out $flag_next $write_or_reset]
  incr flag_count
}

foreach counter $counters {
  lassign $counter name base
  if {$name in {peak_checks_counter peak_cycles_counter}} continue
  set key [expr {$name eq "verdict_counter" ? "verdict_counter_[expr {$base / 16}]" : $name}]
  lassign $flags($key) flop flag_out flag_next write_or_reset
  set top [counter_bit $counter 15]
  add_cell AOI221x1_ASAP7_75t_L "eco_flag_[incr gate_count]" [list A1 $flag_out A2 [pin_net $top QN] \
    B1 $flag_out B2 [pin_net $top D] C $write_or_reset Y $flag_next]
}

# peak pair
# Its steps are cut off while either flag is set, so both counters hold.
# The step registers also feed the decoder's clock gate, which keeps the
# whole step: only the loads on the way to the counters move.
set checks_flag [lindex $flags(peak_checks_counter) 1]
set cycles_flag [lindex $flags(peak_cycles_counter) 1]
set stopped [gate NAND2x1 A $checks_flag B $cycles_flag]

proc reaches_counter {iterm targets} {
  set queue [list [$iterm getInst]]
  set seen {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue inst]
    if {[dict exists $seen $inst]} continue
    dict set seen $inst 1
    if {[dict size $seen] > 400} break
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      foreach load [[$output getNet] getITerms] {
        if {[$load isOutputSignal]} continue
        set next [$load getInst]
        set name [string map {"\\" ""} [$next getName]]
        foreach target $targets {
          if {[string match "u_config.$target\\\[*\\\]*" $name] && [[$load getMTerm] getName] eq "D"} { return 1 }
        }
        if {[string match SDF* [[$next getMaster] getName]] || [string match ICG* [[$next getMaster] getName]]} continue
        lappend queue $next
      }
    }
  }
  return 0
}

set gated_steps {}
foreach {step target} {
  u_config.peak_records_delay[12] peak_checks_counter
  u_config.peak_records_delay[13] peak_checks_counter
  u_config.peak_records_delay[14] peak_checks_counter
  u_config.peak_cycle_delay[4] peak_cycles_counter
} {
  set inverted [pin_net [register $step] QN]
  set moved {}
  foreach iterm [signal_loads $inverted] {
    if {[[$iterm getMTerm] getName] eq "SI"} continue
    if {[reaches_counter $iterm [list $target]]} { lappend moved $iterm }
  }
  if {[llength $moved] == 0} { utl::error ECO 5 "$step reaches no $target" }
  set gated [gate OR2x2 A $inverted B $stopped]
  move_loads $moved $gated
  lappend gated_steps $gated
  puts $report "step $step: [llength $moved] loads behind its gate"
}

# carries of the pair, from the counters and the gated steps, whether or not
# a write follows
proc bits_inverted {name} {
  set nets {}
  for {set bit 0} {$bit < 16} {incr bit} {
    lappend nets [pin_net [register "u_config.$name\[$bit\]"] QN]
  }
  return $nets
}
set checks [bits_inverted peak_checks_counter]
lassign $gated_steps step0 step1 step2 step_cycles
set no_carry1 [gate OR2x2 A [lindex $checks 0] B $step0]
set no_carry2 [gate MAJx2 A [lindex $checks 1] B $step1 C $no_carry1]
set no_carry3 [gate MAJx2 A [lindex $checks 2] B $step2 C $no_carry2]
set upper1 [gate OR5x1 A [lindex $checks 3] B [lindex $checks 4] C [lindex $checks 5] D [lindex $checks 6] E [lindex $checks 7]]
set upper2 [gate OR5x1 A [lindex $checks 8] B [lindex $checks 9] C [lindex $checks 10] D [lindex $checks 11] E [lindex $checks 12]]
set upper3 [gate OR4x1 A [lindex $checks 13] B [lindex $checks 14] C [lindex $checks 15] D $no_carry3]
set checks_no_carry [gate OR3x1 A $upper1 B $upper2 C $upper3]

set cycles [bits_inverted peak_cycles_counter]
set lower1 [gate OR5x1 A [lindex $cycles 0] B [lindex $cycles 1] C [lindex $cycles 2] D [lindex $cycles 3] E [lindex $cycles 4]]
set lower2 [gate OR5x1 A [lindex $cycles 5] B [lindex $cycles 6] C [lindex $cycles 7] D [lindex $cycles 8] E [lindex $cycles 9]]
set lower3 [gate OR5x1 A [lindex $cycles 10] B [lindex $cycles 11] C [lindex $cycles 12] D [lindex $cycles 13] E [lindex $cycles 14]]
set lower4 [gate OR2x2 A [lindex $cycles 15] B $step_cycles]
set cycles_no_carry [gate OR2x2 A [gate OR2x2 A $lower1 B $lower2] B [gate OR2x2 A $lower3 B $lower4]]

# Both flags mark the stop. A second flag of each, put in the chain ahead of
# the first, records which counter carried and reads as 0xffff.
set no_stop [gate AND2x2 A $checks_no_carry B $cycles_no_carry]
foreach {name no_carry} [list peak_checks_counter $checks_no_carry peak_cycles_counter $cycles_no_carry] {
  lassign $flags($name) flop flag_out flag_next write_or_reset
  add_cell AOI21x1_ASAP7_75t_L "eco_flag_[incr gate_count]" [list A1 $flag_out A2 $no_stop B $write_or_reset Y $flag_next]
  set carried_next [add_net]
  set carried_out [add_net]
  set carried [add_cell SDFHx1_ASAP7_75t_L "u_config.[string map {_counter _carried} $name]\$_DFF_P_" \
    [list CLK [pin_net $flop CLK] SE [pin_net $flop SE] SI [pin_net $flop SI] D $carried_next QN $carried_out]]
  [$flop findITerm SI] disconnect
  [$flop findITerm SI] connect $carried_out
  add_cell AOI21x1_ASAP7_75t_L "eco_flag_[incr gate_count]" [list A1 $carried_out A2 $no_carry B $write_or_reset Y $carried_next]
  set carried_flag($name) $carried_out
  incr flag_count
}

# read path
# spare_data loads only a new answer, so the net on its D pin is the read
# value. A flagged counter reads 0xffff, and 0x0d to 0x0f read the flags.
for {set bit 0} {$bit < 8} {incr bit} {
  set record [register "u_config.read_record\[[expr {16 + $bit}]\]"]
  set read_one($bit) [q_of $record]
  set read_zero($bit) [pin_net $record QN]
}
# "other" terms are 1 where the address names something else
set read_other_bank [gate OR2x2 A $read_one(7) B $read_zero(6)]
for {set agent 0} {$agent < 8} {incr agent} {
  set bits {}
  foreach bit {5 4 3} {
    lappend bits [expr {($agent >> ($bit - 3)) & 1 ? $read_zero($bit) : $read_one($bit)}]
  }
  set agent_other($agent) [gate OR4x1 A $read_other_bank B [lindex $bits 0] C [lindex $bits 1] D [lindex $bits 2]]
}
for {set low 0} {$low < 5} {incr low} {
  set bits {}
  foreach bit {2 1 0} {
    lappend bits [expr {($low >> $bit) & 1 ? $read_zero($bit) : $read_one($bit)}]
  }
  set low_other($low) [gate OR3x1 A [lindex $bits 0] B [lindex $bits 1] C [lindex $bits 2]]
}
set figure_other [gate OR5x1 A $read_one(7) B $read_one(6) C $read_one(5) D $read_one(4) E $read_zero(3)]

proc flag_of {name} { return [lindex $::flags($name) 1] }
proc count_flag {agent class} { return [flag_of "verdict_counter_[expr {$agent * 5 + $class}]"] }

# no flag of the addressed counter is set, by agent, then for the figures
set clear_terms {}
for {set agent 0} {$agent < 8} {incr agent} {
  set first [gate OA222x2 A1 $low_other(0) A2 [count_flag $agent 0] B1 $low_other(1) B2 [count_flag $agent 1] \
    C1 $low_other(2) C2 [count_flag $agent 2]]
  set second [gate OA22x2 A1 $low_other(3) A2 [count_flag $agent 3] B1 $low_other(4) B2 [count_flag $agent 4]]
  lappend clear_terms [gate AO21x1 A1 $first A2 $second B $agent_other($agent)]
}
set first [gate OA222x2 A1 $low_other(0) A2 [flag_of dropped_counter] B1 $low_other(1) B2 [flag_of logged_counter] \
  C1 $low_other(2) C2 [flag_of discarded_counter]]
set second [gate OA22x2 A1 $low_other(3) A2 $carried_flag(peak_checks_counter) B1 $low_other(4) B2 $carried_flag(peak_cycles_counter)]
lappend clear_terms [gate AO21x1 A1 $first A2 $second B $figure_other]
set flag_clear [gate AND2x2 A [gate AND5x1 A [lindex $clear_terms 0] B [lindex $clear_terms 1] C [lindex $clear_terms 2] \
  D [lindex $clear_terms 3] E [lindex $clear_terms 4]] B [gate AND4x1 A [lindex $clear_terms 5] B [lindex $clear_terms 6] \
  C [lindex $clear_terms 7] D [lindex $clear_terms 8]]]

# the flag registers, bit by bit
foreach page {0 1 2} {
  set low [expr {5 + $page}]
  set bits {}
  foreach bit {2 1 0} {
    lappend bits [expr {($low >> $bit) & 1 ? $read_zero($bit) : $read_one($bit)}]
  }
  set page_other($page) [gate OR4x1 A $figure_other B [lindex $bits 0] C [lindex $bits 1] D [lindex $bits 2]]
}
set figure_names {dropped_counter logged_counter discarded_counter peak_checks_counter peak_cycles_counter}
set read_moved 0
for {set bit 0} {$bit < 16} {incr bit} {
  set agent [expr {$bit & 7}]
  set high [expr {$bit >> 3}]
  set terms [list A1 $page_other(0) A2 [count_flag $agent $high] B1 $page_other(1) B2 [count_flag $agent [expr {2 + $high}]]]
  if {$bit < 8} {
    set sources [gate OA222x2 {*}$terms C1 $page_other(2) C2 [count_flag $agent 4]]
  } elseif {$bit < 13} {
    set sources [gate OA222x2 {*}$terms C1 $page_other(2) C2 [flag_of [lindex $figure_names [expr {$bit - 8}]]]]
  } else {
    set sources [gate OA22x2 {*}$terms]
  }
  set value [pin_net [register "u_config.spare_data\[$bit\]"] D]
  set loads [signal_loads $value]
  # where the read value comes from an inverter, its input is the
  # complement, and one NAND3 does the whole merge
  set driver [[$value getFirstOutput] getInst]
  if {[string match INV* [[$driver getMaster] getName]]} {
    set read_value [gate NAND3x1 A [pin_net $driver A] B $flag_clear C $sources]
  } else {
    set read_value [gate OR2x2 A $value B [gate NAND2x1 A $flag_clear B $sources]]
  }
  move_loads $loads $read_value
  incr read_moved [llength $loads]
}
puts $report "read value: $read_moved loads moved behind the flags"

set cell_count [llength $added]
set masters [dict create]
foreach inst $added { dict incr masters [[$inst getMaster] getName] }
puts $report "cells added: $cell_count, $flag_count of them flags"
dict for {master count} $masters { puts $report "  $master $count" }

# placement
# Each new cell goes to the mean place of the cells that it connects to,
# skipping wide nets, and cells that see only new cells follow in later
# passes. Legalization then moves only the new cells.
remove_fillers
set target [dict create]
set pending $added
for {set pass 0} {$pass < 10 && [llength $pending] > 0} {incr pass} {
  set still {}
  foreach inst $pending {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 24} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} continue
        lassign [$neighbour getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] == 0} {
      lappend still $inst
      continue
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set target $inst [list $x $y]
  }
  set pending $still
}
if {[llength $pending] > 0} { utl::error ECO 6 "[llength $pending] new cells have no placed neighbour" }

set held {}
foreach inst [$block getInsts] {
  if {$inst in $added} continue
  set status [$inst getPlacementStatus]
  if {$status eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
set travel 0.0
set farthest 0.0
foreach inst $added {
  lassign [$inst getLocation] x y
  lassign [dict get $target $inst] target_x target_y
  set distance [expr {double(abs($x - $target_x) + abs($y - $target_y)) / $units}]
  set travel [expr {$travel + $distance}]
  set farthest [expr {max($farthest, $distance)}]
}
puts $report [format "legalization: new cells moved %.2f um on average, %.2f um at most" \
  [expr {$travel / [llength $added]}] $farthest]

# the changed region, with a margin, for its picture
set margin [expr {5 * $units}]
set region [list]
foreach inst $added {
  set box [$inst getBBox]
  set corners [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  if {[llength $region] == 0} {
    set region $corners
  } else {
    set region [list [expr {min([lindex $region 0], [lindex $corners 0])}] [expr {min([lindex $region 1], [lindex $corners 1])}] \
      [expr {max([lindex $region 2], [lindex $corners 2])}] [expr {max([lindex $region 3], [lindex $corners 3])}]]
  }
}
set region [lmap value $region {format %.2f [expr {double($value) / $units}]}]
puts $report "changed region: $region um"
set out [open $::env(ECO_REPORT_DIR)/changed_region.txt w]
puts $out $region
close $out
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement -verbose
filler_placement $::env(ECO_FILL_CELLS)
global_connect

# scan chains
# Each flag sits just ahead of its counter's bit 15, so a chain grows by the
# flags of the counters that it holds. The record is traced again from the
# ports and must agree with that.
# A hop runs through buffers, delay cells and inverter pairs. Only one flop's
# SI can be reached that way from a QN, since chain nets feed nothing else.
proc next_in_chain {net} {
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} { return $inst }
      if {[string match BUF* $master] || [string match HB* $master] || [string match INV* $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend queue $output }
      }
    }
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { return $bterm }
    }
  }
  return ""
}

set record_in [open $::env(ECO_SCAN_RECORD) r]
set record_out [open $::env(ECO_SCAN_RECORD_OUT) w]
puts $record_out "# written by eco/saturating_counters.tcl: chain, domain, flip-flops, first, last"
set new_flops [dict create]
foreach inst $added {
  if {[string match SDF* [[$inst getMaster] getName]]} { dict set new_flops $inst 1 }
}
set chained 0
while {[gets $record_in line] >= 0} {
  if {[string match "#*" $line]} continue
  lassign [split $line " "] index domain count first last
  set first [string map {"\\" ""} $first]
  set last [string map {"\\" ""} $last]
  set inst [next_in_chain [[$block findBTerm "scan_in\[$index\]"] getNet]]
  set length 0
  set grown 0
  set head [$inst getName]
  while {$inst ne "" && ![string match *dbBTerm $inst]} {
    incr length
    if {[dict exists $new_flops $inst]} { incr grown }
    set tail [$inst getName]
    set inst [next_in_chain [pin_net $inst QN]]
  }
  if {$inst eq ""} { utl::error ECO 7 "chain $index does not reach a scan output" }
  set head_name [string map {"\\" ""} $head]
  set tail_name [string map {"\\" ""} $tail]
  if {$head_name ne $first && ![dict exists $new_flops [$block findInst $head]]} {
    utl::error ECO 10 "chain $index starts at $head, record $first"
  }
  if {$length != $count + $grown || $tail_name ne $last} {
    utl::error ECO 8 "chain $index: $length flops from $head to $tail, record $count + $grown from $first to $last"
  }
  incr chained $grown
  puts $record_out "$index $domain $length $head $tail"
  puts $report "chain $index: $count + $grown flops"
}
close $record_in
close $record_out
if {$chained != $flag_count} { utl::error ECO 9 "$chained of $flag_count flags found in the chains" }

write_db $::env(ECO_EDIT_DB)

# routing of the nets that the edits touched
global_route -end_incremental -congestion_report_file $::env(ECO_REPORT_DIR)/congestion.rpt
detailed_route -output_drc $::env(ECO_REPORT_DIR)/route_drc.rpt -droute_end_iter 64 -verbose 0
set rounds 0
while {[check_antennas] && $rounds < 5} {
  repair_antennas
  detailed_route -output_drc $::env(ECO_REPORT_DIR)/route_drc.rpt -droute_end_iter 64 -verbose 0
  incr rounds
}
puts $report "antenna repair rounds: $rounds"
close $report
write_db $::env(ECO_ROUTED_DB)
