set block [ord::get_db_block]
set db [ord::get_db]
set core_chains 7

# first global placement
log_cmd global_placement -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

# clock root of a net
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set next ""
    foreach pin {CLK A} {
      set term [$inst findITerm $pin]
      if {$term ne "NULL" && [$term getNet] ne "NULL"} { set next [$term getNet]; break }
    }
    if {$next eq ""} { return "" }
    set net $next
  }
  return ""
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# flip-flops by clock domain
# A synchronizer's two stages form one unit, so that its first stage feeds
# nothing but its second stage and never ends a chain.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set flops [$inst getName] $inst
  }
}
set units {core {} trace {}}
set paired {}
dict for {name inst} $flops {
  if {[dict exists $paired $name]} continue
  set members [list $inst]
  if {[string first .stage1 $name] >= 0} {
    set second [string map {.stage1 .stage2} $name]
    if {![dict exists $flops $second]} {
      utl::error FLW 930 "synchronizer $name has no second stage"
    }
    lappend members [dict get $flops $second]
    dict set paired $second 1
  } elseif {[string first .stage2 $name] >= 0} {
    set first [string map {.stage2 .stage1} $name]
    if {[dict exists $flops $first]} continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  switch -- $root {
    clk_core { set domain core }
    clk_trace { set domain trace }
    default { utl::error FLW 931 "$name: clock root '$root' is neither clock pin" }
  }
  lassign [center $inst] x y
  dict lappend units $domain [list $x $y $members [[$inst findITerm CLK] getNet]]
}

# Each chain ends on a register that reset sets, so that scan_out is known in
# functional mode: bits 0 to 6 of the cycle count end the core chains, and the
# trace reset synchronizer ends the trace chain.
set tails {}
set kept {}
foreach unit [dict get $units core] {
  set name [[lindex $unit 2 0] getName]
  if {[string match u_timebase.cycle_count* $name] && [regexp {\[(\d+)\\?\]} $name -> bit] && $bit < $core_chains} {
    dict set tails $bit $unit
  } else {
    lappend kept $unit
  }
}
if {[dict size $tails] != $core_chains} {
  utl::error FLW 934 "found [dict size $tails] of $core_chains cycle count bits to end the core chains"
}
dict set units core $kept
set kept {}
set trace_tail ""
foreach unit [dict get $units trace] {
  if {[string match u_obs_fifo.u_trace_rst_sync.stage2* [[lindex $unit 2 end] getName]]} {
    set trace_tail $unit
  } else {
    lappend kept $unit
  }
}
if {$trace_tail eq ""} { utl::error FLW 935 "no trace reset synchronizer to end the trace chain" }
dict set units trace $kept

proc size {unit_list} {
  set total 0
  foreach unit $unit_list { incr total [llength [lindex $unit 2]] }
  return $total
}

# up one half of a stripe, down the other
proc serpentine {unit_list} {
  set by_x [lsort -integer -index 0 $unit_list]
  set half [expr {[llength $by_x] / 2}]
  set up [lsort -integer -index 1 [lrange $by_x 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 1 [lrange $by_x $half end]]
  return [concat $up $down]
}

# The flip-flops of one clock net follow each other, so that a shift hop
# joins two sinks of the same gate and the tree adds little skew to its
# hold check. Hops across gates then number about as many as the gates.
proc route_stripe {unit_list} {
  set groups {}
  foreach unit $unit_list {
    dict lappend groups [lindex $unit 3] $unit
  }
  set centres {}
  dict for {net members} $groups {
    set x 0
    set y 0
    foreach unit $members {
      incr x [lindex $unit 0]
      incr y [lindex $unit 1]
    }
    set count [llength $members]
    lappend centres [list [expr {$x / $count}] [expr {$y / $count}] $net]
  }
  set order {}
  foreach centre [serpentine $centres] {
    lappend order {*}[serpentine [dict get $groups [lindex $centre 2]]]
  }
  return $order
}

# chains 0 to 6 in stripes of equal count, chain 7 on the trace clock
set chains {}
set core_units [lsort -integer -index 0 [dict get $units core]]
set per_chain [expr {double([size $core_units]) / $core_chains}]
set stripe {}
set filled 0
foreach unit $core_units {
  lappend stripe $unit
  incr filled [llength [lindex $unit 2]]
  if {[llength $chains] < $core_chains - 1 && $filled >= $per_chain * ([llength $chains] + 1)} {
    lappend chains [route_stripe $stripe]
    set stripe {}
  }
}
lappend chains [route_stripe $stripe]
for {set index 0} {$index < $core_chains} {incr index} {
  lset chains $index [concat [lindex $chains $index] [list [dict get $tails $index]]]
}
lappend chains [concat [route_stripe [dict get $units trace]] [list $trace_tail]]

proc output_net {inst} {
  set qn [$inst findITerm QN]
  set net [$qn getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_qn"]
    $qn connect $net
  }
  return $net
}

# scan output buffer off its tie
proc drive_scan_out {port net} {
  set block [ord::get_db_block]
  set out_net [[$block findBTerm $port] getNet]
  set driver ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq ""} { utl::error FLW 932 "nothing drives $port" }
  set inst [$driver getInst]
  set input [$inst findITerm A]
  if {$input eq "NULL"} {
    # tie cell on the port
    $driver disconnect
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_[string map {[ _ ] {}} $port]"]
    [$buffer findITerm Y] connect $out_net
    [$buffer findITerm A] connect $net
    if {[string match TIE* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
    return
  }
  set old [$input getNet]
  $input disconnect
  $input connect $net
  # unused tie cell
  if {$old ne "NULL"} {
    set loads 0
    set tie ""
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} { set tie [$iterm getInst] } else { incr loads }
    }
    if {$loads == 0 && [llength [$old getBTerms]] == 0} {
      if {$tie ne "" && [string match TIE* [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
      odb::dbNet_destroy $old
    }
  }
}

# stitch
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "# written by flow/scripts/scan_stitch.tcl: chain, domain, flip-flops, first, last"
set index 0
foreach chain $chains {
  set domain [expr {$index < $core_chains ? "clk_core" : "clk_trace"}]
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  set count 0
  foreach unit $chain {
    foreach inst [lindex $unit 2] {
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} { $si disconnect }
      $si connect $previous
      set previous [output_net $inst]
      if {$count == 0} { set first [$inst getName] }
      set last [$inst getName]
      incr count
    }
  }
  drive_scan_out "scan_out\[$index\]" $previous
  puts $report "$index $domain $count $first $last"
  utl::info FLW 933 "scan chain $index on $domain: $count flip-flops"
  incr index
}
close $report
