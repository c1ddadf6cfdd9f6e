# SRAM clocks ahead of their registers
# An SRAM input holds for 50 ps, and the registers that drive it give about
# 43 ps of clock to output and wire at the fast corner. With the SRAM's clock
# at the leaf level it came 22 ps after the launch (median, run r15), so each
# input needed a string of hold buffers. Each SRAM's own buffer is therefore
# fed from higher up its tree, one buffer level at a time, until its clock
# leads the mean launch into it by sram_lead at the fast corner. With the
# 10 ps hold uncertainty and repair's 7 ps margin, 25 ps leaves most inputs
# without a hold buffer.
#
# At each step the buffer moves beside the tree buffer that it climbs past,
# so that the upper net gains one pin and no long wire. It never climbs past
# an inverter or its clock gate. A step is taken back if the lead does not
# grow, since the buffer then drives a longer wire to the SRAM, if it leaves
# less than sram_setup_floor of setup slack at the SRAM's inputs at the slow
# corner, if it moves the clock of any register by more than
# sram_register_shift at either corner, or if it puts the SRAM's clock more
# than sram_spread ahead of the latest register clock at the slow corner.
# Leads change as other SRAMs climb, so passes repeat until none moves.
# Times in ps.
#
# The spread bound keeps the tree within the clock-tree check's skew limit
# of 100 ps at 1 GHz, which counts SRAM clock pins with the registers. Steps
# to the root net put g_bank[0] and g_bank[7] 111 ps ahead of the latest
# register once routed (run r55). The bound reads the SRAM's late arrival
# against the latest flip-flop, from placement parasitics, which is 15 to
# 20 ps under the check's own measure (the log SRAMs clock latest, and the
# check takes an SRAM's early arrival); the routed check then read 19 to
# 42 ps above the bound's figure (runs r55 and r56).
#
# A whole level moves an SRAM's clock by 50 to 60 ps at SS, more than the
# bound leaves one level below the root, so each place of a step is also
# tried with every size in sram_buffer_sizes. The weaker sizes give part of
# a level: fed from clknet_2_0__f__09348_, g_bank[6] leads by 36 ps through
# a BUFx4 (run r56).
if {![info exists ::sram_lead]} { set ::sram_lead 25 }
set ::sram_setup_floor 150
set ::sram_register_shift 5.0
set ::sram_spread 60.0
set ::sram_buffer_sizes {BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L
  BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set ::sram_max_passes 4

proc sram_inputs {inst} {
  set pins {}
  foreach pin [get_pins -of_objects [sta::db_inst_to_sta $inst] -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ne "clk"} { lappend pins $pin }
  }
  return $pins
}

# lead of the SRAM's clock on the mean launch at the fast corner, and the
# worst setup slack at its inputs at the slow corner
proc sram_timing {inst} {
  set pins [sram_inputs $inst]
  set launches {}
  set capture ""
  foreach end [sta::find_timing_paths -path_delay min -corner fast -to $pins \
                 -group_path_count 1000 -endpoint_path_count 1] {
    lappend launches [[lindex [$end points] 0] arrival]
    set capture [$end target_clk_delay]
  }
  if {$capture eq ""} { utl::error FLW 955 "no hold path into [$inst getName]" }
  set mean [expr {[tcl::mathop::+ {*}$launches] / [llength $launches]}]
  set worst [sta::find_timing_paths -path_delay max -corner slow -to $pins -group_path_count 1 -endpoint_path_count 1]
  return [list [expr {($mean - $capture) * 1e12}] [expr {[[lindex $worst 0] slack] * 1e12}]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# clock arrival at every register, late at the slow corner and early at the fast
set ::register_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  # spare flip-flops have their clock tied low
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    lappend ::register_clocks [[sta::db_inst_to_sta $inst] find_pin CLK]
  }
}
proc register_arrivals {} {
  set arrivals {}
  foreach pin $::register_clocks {
    lappend arrivals [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]
  }
  return $arrivals
}
# how far the earliest of these SRAM clocks leads the latest register clock
# at the slow corner
proc sram_spread {insts} {
  set latest 0.0
  foreach pin $::register_clocks {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  set earliest ""
  foreach inst $insts {
    set arrival [get_property [[sta::db_inst_to_sta $inst] find_pin clk] arrival_max_rise]
    if {$earliest eq "" || $arrival < $earliest} { set earliest $arrival }
  }
  return [expr {$latest - $earliest}]
}

proc largest_shift {before after} {
  set largest 0.0
  foreach old $before new $after {
    set largest [expr {max($largest, abs($new - $old))}]
  }
  return $largest
}

proc sram_buffer_input {inst} {
  return [[[net_driver [[$inst findITerm clk] getNet]] getInst] findITerm A]
}

# one level up, or nothing where the feed is not a buffer's output
proc climb {inst} {
  set input [sram_buffer_input $inst]
  set buffer [$input getInst]
  set feed [$input getNet]
  set driver [net_driver $feed]
  if {$driver eq ""} { return 0 }
  set passed [$driver getInst]
  if {![string match BUF* [[$passed getMaster] getName]]} { return 0 }
  set upper [[$passed findITerm A] getNet]
  if {$upper eq "NULL"} { return 0 }

  lassign [$buffer getLocation] x y
  set master [$buffer getMaster]
  set old_lead [lindex [sram_timing $inst] 0]
  set before [register_arrivals]
  $input disconnect
  $input connect $upper
  # Beside the passed buffer, the SRAM's buffer drives a long wire back to
  # the SRAM, which cost g_bank[2] and g_bank[3] more than the level gained
  # in release 1.3. Where that happens, the buffer stays beside the SRAM, or
  # goes halfway, and the upper net carries the wire.
  lassign [$passed getLocation] px py
  set places [list [list $px $py] [list $x $y] \
    [list [expr {($px + $x) / 2}] [expr {($py + $y) / 2}]]]
  set tried {}
  set best ""
  set best_lead $old_lead
  foreach place $places {
    $buffer setLocation {*}$place
    foreach size $::sram_buffer_sizes {
      $buffer swapMaster [[ord::get_db] findMaster $size]
      estimate_parasitics -placement
      lassign [sram_timing $inst] lead setup
      set shift [largest_shift $before [register_arrivals]]
      set spread [sram_spread [list $inst]]
      if {$lead > $best_lead && $setup >= $::sram_setup_floor && $shift <= $::sram_register_shift
          && $spread <= $::sram_spread} {
        set best [list $place $size]
        set best_lead $lead
      }
      if {$size eq [$master getName]} {
        lappend tried [format "lead %.1f to %.1f ps, setup %.1f ps, a register clock moved %.1f ps, %.1f ps ahead at SS" \
          $old_lead $lead $setup $shift $spread]
      }
    }
  }
  # the place and size that give the largest lead within the bounds
  if {$best ne ""} {
    lassign $best place size
    $buffer setLocation {*}$place
    $buffer swapMaster [[ord::get_db] findMaster $size]
    estimate_parasitics -placement
    return 1
  }
  $input disconnect
  $input connect $feed
  $buffer setLocation $x $y
  $buffer swapMaster $master
  estimate_parasitics -placement
  utl::info FLW 957 [format "%s: step above %s taken back (beside it, beside the SRAM and halfway: %s)" \
    [$inst getName] [$passed getName] [join $tried "; "]]
  return 0
}

set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} { lappend srams $inst }
}
set blocked {}
for {set pass 1} {$pass <= $::sram_max_passes} {incr pass} {
  set moved 0
  foreach inst $srams {
    if {[lsearch -exact $blocked [$inst getName]] >= 0} continue
    while {[lindex [sram_timing $inst] 0] < $::sram_lead} {
      if {![climb $inst]} {
        lappend blocked [$inst getName]
        break
      }
      incr moved
    }
  }
  if {$moved == 0} break
}
foreach inst $srams {
  lassign [sram_timing $inst] lead setup
  set buffer [[sram_buffer_input $inst] getInst]
  utl::info FLW 956 [format "%s: clock lead %.1f ps, setup slack at its inputs %.1f ps, %.1f ps ahead at SS, fed from %s by a %s" \
    [$inst getName] $lead $setup [sram_spread [list $inst]] [[[sram_buffer_input $inst] getNet] getName] [[$buffer getMaster] getName]]
}
