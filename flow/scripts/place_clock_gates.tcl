source [file join [file dirname [info script]] floorplan_plan.tcl]

set block [ord::get_db_block]

proc pin_center {name} {
  set bterm [[plan::block] findBTerm $name]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [plan::um [expr {([$box xMin] + [$box xMax]) / 2}]] [plan::um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# taps, macros and gates so far
set ::placed_boxes {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    lappend ::placed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc overlaps {row x0 x1} {
  set box [$row getBBox]
  set y0 [$box yMin]
  set y1 [$box yMax]
  foreach other $::placed_boxes {
    lassign $other ox0 oy0 ox1 oy1
    if {$ox0 < $x1 && $ox1 > $x0 && $oy0 < $y1 && $oy1 > $y0} {
      return 1
    }
  }
  return 0
}

# nearest free site
proc put_near {inst x y} {
  set width [[$inst getMaster] getWidth]
  set best {}
  foreach row [[plan::block] getRows] {
    set box [$row getBBox]
    set distance [expr {abs([plan::dbu $y] - ([$box yMin] + [$box yMax]) / 2)}]
    lappend best [list $distance $row]
  }
  foreach candidate [lsort -integer -index 0 $best] {
    set row [lindex $candidate 1]
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set start [expr {[$box xMin] + (([plan::dbu $x] - [$box xMin]) / $site) * $site}]
    for {set step 0} {$step < 200} {incr step} {
      foreach x_try [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
        if {$x_try < [$box xMin] || $x_try + $width > [$box xMax]} continue
        if {![overlaps $row $x_try [expr {$x_try + $width}]]} {
          $inst setOrient [$row getOrient]
          $inst setLocation $x_try [$box yMin]
          $inst setPlacementStatus FIRM
          set ibox [$inst getBBox]
          lappend ::placed_boxes [list [$ibox xMin] [$ibox yMin] [$ibox xMax] [$ibox yMax]]
          return
        }
      }
    }
  }
  utl::error FLW 920 "no room for [$inst getName] near $x $y"
}

# core gates above clk_core
lassign [pin_center clk_core] core_x core_y
set offset -4.0
foreach name {u_gate_config.u_icg u_gate_generator.u_icg u_gate_check.u_icg u_gate_log.u_icg} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { utl::error FLW 921 "no clock gate $name" }
  put_near $inst [expr {$core_x + $offset}] [expr {$core_y + 3.0}]
  set offset [expr {$offset + 2.0}]
}

# storage gate beside clk_trace
lassign [pin_center clk_trace] trace_x trace_y
set inst [$block findInst u_gate_storage.u_icg]
if {$inst eq "NULL"} { utl::error FLW 921 "no clock gate u_gate_storage.u_icg" }
put_near $inst [expr {$trace_x + 3.0}] $trace_y

foreach inst [$block getInsts] {
  if {[string match u_gate_*.u_icg [$inst getName]]} {
    set box [$inst getBBox]
    utl::info FLW 922 "[$inst getName] at [plan::um [$box xMin]] [plan::um [$box yMin]]"
  }
}
