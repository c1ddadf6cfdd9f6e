read_db $::env(ECO_START)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set_thread_count $::env(ECO_THREADS)

# routing as the flow set it, and a session of edits that the router
# finishes at its end
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental
set report [open $::env(ECO_REPORT) w]
set cells_before [llength [$block getInsts]]

# lookups
proc register {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { utl::error ECO 1 "no register $name" }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { utl::error ECO 2 "[$inst getName]/$pin is open" }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  utl::error ECO 3 "[$net getName] has no driving cell"
}

proc expect_master {inst pattern} {
  set master [[$inst getMaster] getName]
  if {![string match $pattern $master]} {
    utl::error ECO 4 "[$inst getName] is $master, expected $pattern"
  }
}

proc centre_um {objects} {
  set x 0.0
  set y 0.0
  foreach inst $objects {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $::units}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $::units}]
  }
  return [list [expr {$x / [llength $objects]}] [expr {$y / [llength $objects]}]]
}

proc distance_um {point inst} {
  lassign $point x y
  lassign [centre_um [list $inst]] cx cy
  return [expr {abs($x - $cx) + abs($y - $cy)}]
}

# decoder registers and the nets of the CONTROL write, traced from run
set run [register {u_config.run$_DFFE_PP_}]
set run_d [pin_net $run D]
set run_mux [driver $run_d]
expect_master $run_mux AO32*
set run_hold [pin_net $run_mux B2]
set hold_gate [driver $run_hold]
expect_master $hold_gate AOI21*
# run takes write data bit 0 where both write terms hold, and keeps its
# value while neither the write nor the reset does
set write_terms [list [pin_net $hold_gate A1] [pin_net $hold_gate A2]]
set write_data_0 ""
foreach pin {A1 A2 A3} {
  set net [pin_net $run_mux $pin]
  if {[lsearch $write_terms $net] < 0} { set write_data_0 $net }
}
if {$write_data_0 eq ""} { utl::error ECO 5 "no write data term on [$run_mux getName]" }
# the counter stage loads the record that the decoder writes from, so its
# bit 0 must be the same net as run's write data
set stage_0 [pin_net [register {u_config.counter_stage_record[0]$_DFFE_PP_}] D]
if {$stage_0 ne $write_data_0} {
  utl::error ECO 6 "run's write data [$write_data_0 getName] is not the record's bit 0 [$stage_0 getName]"
}
set write_data_1 [pin_net [register {u_config.counter_stage_record[1]$_DFFE_PP_}] D]
puts $report "run: D [$run_d getName] from [$run_mux getName], hold term [$run_hold getName], write terms [lmap net $write_terms {$net getName}], write data [$write_data_0 getName] and [$write_data_1 getName]"

# mismatches that enter the queue
set mismatch_registers {}
set mismatch_clear {}
for {set lane 0} {$lane < 4} {incr lane} {
  set inst [register "g_lane\[$lane\].u_verdict.mismatch_valid\$_DFF_P_"]
  lappend mismatch_registers $inst
  lappend mismatch_clear [pin_net $inst QN]
}

# CONTROL reads: run's term in the read multiplexer sits beside the two
# halves of the address compare; bit 1 of the read value is taken inverted
# ahead of the answer buffer
set address_terms {}
foreach iterm [[pin_net $run QN] getITerms] {
  set inst [$iterm getInst]
  if {![string match OA33* [[$inst getMaster] getName]]} continue
  set pin [[$iterm getMTerm] getName]
  set group [string index $pin 0]
  foreach other {1 2 3} {
    set net [[$inst findITerm $group$other] getNet]
    if {"$group$other" ne $pin && $net ne "NULL"} { lappend address_terms $net }
  }
  set read_mux $inst
}
if {[llength $address_terms] != 2} { utl::error ECO 7 "run's read term has [llength $address_terms] address terms" }
foreach net $address_terms {
  set support {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    set inst [driver $current]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend support [string map {"\\" ""} [$inst getName]]
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend queue [$iterm getNet] }
    }
  }
  foreach name [lsort -unique $support] {
    if {![regexp {^u_config\.read_record\[(1[6-9]|2[0-3])\]} $name]} {
      utl::error ECO 8 "address term [$net getName] depends on $name"
    }
  }
  puts $report "read address term [$net getName]: [llength [lsort -unique $support]] address bits"
}
set answer_1 [register {u_config.spare_data[1]$_DFFE_PP_}]
set answer_inverter [driver [pin_net $answer_1 D]]
expect_master $answer_inverter INV*
set read_1_low [pin_net $answer_inverter A]
puts $report "read value bit 1, inverted: [$read_1_low getName], [expr {[llength [$read_1_low getITerms]] - 1}] loads"

# spare cells by group, less those that an earlier change has taken: their
# outputs drive a load
proc drives_load {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { return 1 }
  }
  return 0
}

set spares [dict create]
set groups [dict create]
set taken 0
foreach inst [$block getInsts] {
  if {[regexp {^spare_g(\d+)_([a-z]+)(\d+)$} [$inst getName] -> group kind index] && $kind ne "tie"} {
    dict lappend groups $group $inst
    if {[drives_load $inst]} {
      incr taken
      continue
    }
    dict lappend spares $kind $inst
  }
}
puts $report "spares taken before this change: $taken"
set group_centre [dict create]
dict for {group members} $groups {
  dict set group_centre $group [centre_um $members]
}
set used {}

# The nearest group, seen from the centre of the cells that a gate joins,
# that has a free spare of one of its kinds; within the group the kinds are
# taken in the order given.
proc take_spare {purpose kinds anchors} {
  lassign [centre_um $anchors] x y
  set best ""
  set rank 0
  foreach kind $kinds {
    foreach inst [dict get $::spares $kind] {
      if {[lsearch $::used $inst] >= 0} continue
      regexp {^spare_g(\d+)_} [$inst getName] -> group
      lassign [dict get $::group_centre $group] gx gy
      set distance [expr {abs($x - $gx) + abs($y - $gy)}]
      set key [expr {$distance + 0.001 * $rank}]
      if {$best eq "" || $key < $best_key} {
        set best $inst
        set best_key $key
        set best_distance $distance
      }
    }
    incr rank
  }
  if {$best eq ""} { utl::error ECO 9 "no free spare of kinds $kinds for $purpose" }
  lappend ::used $best
  puts $::report [format "%-28s %-22s %-22s %5.1f um from its cells" $purpose [$best getName] \
    [[$best getMaster] getName] $best_distance]
  return $best
}

# every net whose pins change, for the router
set touched {}
proc touch {net} {
  if {[lsearch $::touched $net] < 0} { lappend ::touched $net }
}

set net_count 0
proc new_net {} {
  incr ::net_count
  return [odb::dbNet_create $::block "eco_stop_$::net_count"]
}

# A spare's inputs leave their tie; pins that are not named stay tied low.
# Spares and their tie nets are protected from the flow's repairs, so the
# protection is lifted for the edit and put back after it.
set protected {}
proc wire {inst connections} {
  foreach object [list $inst] {
    if {[$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend ::protected $object
    }
  }
  foreach {pin net} $connections {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      if {[$old isDoNotTouch]} {
        $old setDoNotTouch 0
        lappend ::protected $old
      }
      touch $old
      $iterm disconnect
    }
    $iterm connect $net
    touch $net
  }
}

proc output_of {inst pin} {
  set net [new_net]
  wire $inst [list $pin $net]
  return $net
}

# the new register
set anchors_decoder [list $run $run_mux $hold_gate]
set stop [take_spare "stop_on_mismatch register" flop [list $run]]
set register_file [open [file dirname $::env(ECO_REPORT)]/register.txt w]
puts $register_file [$stop getName]
close $register_file
set stop_low [output_of $stop QN]

# mismatch term, beside the verdict registers: low when bit 1 is clear or
# no mismatch enters the queue
set either_01 [take_spare "no mismatch in lanes 0-1" and $mismatch_registers]
wire $either_01 [list A [lindex $mismatch_clear 0] B [lindex $mismatch_clear 1]]
set clear_01 [output_of $either_01 Y]
set stop_term [take_spare "stop term" ao $mismatch_registers]
set both_23 [take_spare "no mismatch in lanes 2-3" aoi $mismatch_registers]
wire $both_23 [list A1 [lindex $mismatch_clear 2] A2 [lindex $mismatch_clear 3]]
set some_23 [output_of $both_23 Y]
set clear_23_gate [take_spare "no mismatch in lanes 2-3" inv $mismatch_registers]
wire $clear_23_gate [list A $some_23]
set clear_23 [output_of $clear_23_gate Y]
wire $stop_term [list A1 $clear_01 A2 $clear_23 B $stop_low]
set keep_running [output_of $stop_term Y]

# run: its hold term also needs the stop term, so a write of the same edge
# still wins
set run_gate [take_spare "run hold" {and oa ao} $anchors_decoder]
set run_hold_new [new_net]
if {[string match *AND2* [[$run_gate getMaster] getName]]} {
  wire $run_gate [list A $run_hold B $keep_running Y $run_hold_new]
} elseif {[string match *OA21* [[$run_gate getMaster] getName]]} {
  wire $run_gate [list A1 $keep_running B $run_hold Y $run_hold_new]
} else {
  wire $run_gate [list A1 $keep_running A2 $run_hold Y $run_hold_new]
}
wire $run_mux [list B2 $run_hold_new]

# bit 1: written with CONTROL, cleared by reset, held otherwise
set write_gate [take_spare "CONTROL write" {and oa ao} $anchors_decoder]
set write_control [new_net]
if {[string match *AND2* [[$write_gate getMaster] getName]]} {
  wire $write_gate [list A [lindex $write_terms 0] B [lindex $write_terms 1] Y $write_control]
} elseif {[string match *OA21* [[$write_gate getMaster] getName]]} {
  wire $write_gate [list A1 [lindex $write_terms 0] B [lindex $write_terms 1] Y $write_control]
} else {
  wire $write_gate [list A1 [lindex $write_terms 0] A2 [lindex $write_terms 1] Y $write_control]
}
set hold_inverter [take_spare "write or reset" inv $anchors_decoder]
wire $hold_inverter [list A $run_hold]
set write_or_reset [output_of $hold_inverter Y]
set keep_gate [take_spare "bit 1 hold" aoi [list $stop]]
wire $keep_gate [list A1 $stop_low A2 $stop_low B $write_or_reset]
set stop_kept [output_of $keep_gate Y]
set next_gate [take_spare "bit 1 next" ao [list $stop]]
wire $next_gate [list A1 $write_control A2 $write_data_1 B $stop_kept]
set stop_next [output_of $next_gate Y]

# clock, scan enable and scan input of the new register
# The decoder's gated clock is the one that the RTL gives bit 1: the leaf of
# its tree nearest to the spare, found from run's own clock.
set clock_net [pin_net $run CLK]
set root $clock_net
while {1} {
  set inst [driver $root]
  if {[string match ICG* [[$inst getMaster] getName]]} break
  expect_master $inst BUF*
  set root [pin_net $inst A]
}
set gate [driver $root]
set leaves {}
set queue [list $root]
while {[llength $queue] > 0} {
  set queue [lassign $queue current]
  set sinks 0
  foreach iterm [$current getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend queue [pin_net $inst Y]
    } else {
      incr sinks
    }
  }
  if {$sinks > 0} { lappend leaves $current }
}
# A chain hop runs through buffers, delay cells and inverter pairs. Only one
# flop's SI can be reached that way from a QN, since chain nets feed nothing
# else.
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

# the hop between two flops of one leaf that the register lengthens least
proc leaf_hop {leaf point} {
  set flops {}
  foreach iterm [$leaf getITerms] {
    set inst [$iterm getInst]
    if {[string match SDF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend flops $inst
    }
  }
  set hop ""
  foreach from $flops {
    set to [next_in_chain [pin_net $from QN]]
    if {$to eq "" || [lsearch $flops $to] < 0} continue
    set detour [expr {[distance_um $point $from] + [distance_um $point $to] - [distance_um [centre_um [list $from]] $to]}]
    if {$hop eq "" || $detour < [lindex $hop 2]} {
      set hop [list $from $to $detour]
    }
  }
  return $hop
}

# the nearest leaf that has such a hop
set point [centre_um [list $stop]]
set ranked [lsort -real -index 1 [lmap net $leaves {list $net [distance_um $point [driver $net]]}]]
set leaf ""
foreach entry $ranked {
  lassign $entry net distance
  set hop [leaf_hop $net $point]
  if {$hop ne ""} {
    set leaf $net
    break
  }
  puts $report "clock: [$net getName], [format %.1f $distance] um away, has no chain hop between its own flops"
}
if {$leaf eq ""} { utl::error ECO 10 "no leaf of [$gate getName]'s tree has a chain hop" }
lassign $hop hop_from hop_to hop_detour
puts $report [format "clock: [$leaf getName] of [$gate getName]'s tree (%d leaves), its buffer %.1f um from the register" \
  [llength $leaves] $distance]
set hop_net [pin_net $hop_to SI]
puts $report [format "scan: between %s and %s on that leaf, %.1f um longer" [$hop_from getName] [$hop_to getName] $hop_detour]
wire $hop_to [list SI $stop_low]
wire $stop [list CLK $leaf SE [pin_net $hop_to SE] SI $hop_net D $stop_next]

# CONTROL reads return bit 1
set select_gate [take_spare "CONTROL read select" or [list [driver [lindex $address_terms 0]] [driver [lindex $address_terms 1]]]]
wire $select_gate [list A [lindex $address_terms 0] B [lindex $address_terms 1]]
set other_address [output_of $select_gate Y]
set read_loads {}
foreach iterm [$read_1_low getITerms] {
  if {![$iterm isOutputSignal]} { lappend read_loads $iterm }
}
set read_gate [take_spare "read value bit 1" oa [concat [list [driver $read_1_low]] [lmap iterm $read_loads {$iterm getInst}]]]
set read_1_new [new_net]
foreach iterm $read_loads {
  $iterm disconnect
  $iterm connect $read_1_new
}
touch $read_1_low
wire $read_gate [list A1 $stop_low A2 $other_address B $read_1_low Y $read_1_new]

foreach object [lsort -unique $protected] {
  $object setDoNotTouch 1
}

puts $report "spares used: [llength $used]"
foreach inst $used {
  puts $report "  [$inst getName] [[$inst getMaster] getName]"
}
if {[llength [$block getInsts]] != $cells_before} { utl::error ECO 11 "the cell count changed" }

# scan chains
# The new register lengthens one chain by one flop. The record is traced
# again from the ports and must agree with that.
set record_in [open $::env(ECO_SCAN_RECORD) r]
set record_out [open $::env(ECO_SCAN_RECORD_OUT) w]
puts $record_out "# written by eco/stop_on_mismatch.tcl: chain, domain, flip-flops, first, last"
set grown_chains 0
while {[gets $record_in line] >= 0} {
  if {[string match "#*" $line]} continue
  lassign [split $line " "] index domain count first last
  set inst [next_in_chain [[$block findBTerm "scan_in\[$index\]"] getNet]]
  set length 0
  set grown 0
  set head [$inst getName]
  while {$inst ne "" && ![string match *dbBTerm* $inst]} {
    incr length
    if {$inst eq $stop} { incr grown }
    set tail [$inst getName]
    set inst [next_in_chain [pin_net $inst QN]]
  }
  if {$inst eq ""} { utl::error ECO 12 "chain $index does not reach a scan output" }
  set plain [lmap name [list $head $tail $first $last] {string map {"\\" ""} $name}]
  if {[lindex $plain 0] ne [lindex $plain 2] || [lindex $plain 1] ne [lindex $plain 3] || $length != $count + $grown} {
    utl::error ECO 13 "chain $index: $length flops from $head to $tail, record $count + $grown from $first to $last"
  }
  incr grown_chains $grown
  puts $record_out "$index $domain $length $head $tail"
  puts $report "chain $index: $count + $grown flops"
}
close $record_in
close $record_out
if {$grown_chains != 1} { utl::error ECO 14 "the register is in $grown_chains chains" }

# routing of the nets that the edits touched
puts $report "nets rerouted: [llength $touched]"
foreach net $touched {
  puts $report "  [$net getName]"
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
write_db $::env(ECO_EDIT_DB)
global_route -end_incremental -congestion_report_file [file dirname $::env(ECO_REPORT)]/congestion.rpt
detailed_route -output_drc [file dirname $::env(ECO_REPORT)]/route_drc.rpt -droute_end_iter 64 -verbose 0
close $report
write_db $::env(ECO_ROUTED_DB)
