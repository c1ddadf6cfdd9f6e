source [file join [file dirname [info script]] floorplan_plan.tcl]

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set m7 [$tech findLayer M7]
set die [$block getDieArea]
set pin_length [plan::dbu 1.0]

foreach name {VDD VSS} {
  set net [$block findNet $name]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $name]
  }
  # The grid generator makes each strap a pin along its whole length, which
  # would feed the grid everywhere. The pins are made again at the strap ends.
  foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  $bterm setSpecial

  set count 0
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $m7} continue
      if {[$wire yMin] > [$die yMin] || [$wire yMax] < [$die yMax]} continue
      foreach {y0 y1} [list [$die yMin] [expr {[$die yMin] + $pin_length}] [expr {[$die yMax] - $pin_length}] [$die yMax]] {
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $m7 [$wire xMin] $y0 [$wire xMax] $y1
        $bpin setPlacementStatus FIRM
        incr count
      }
    }
  }
  if {$count == 0} { utl::error FLW 940 "no M7 strap of $name reaches both edges" }
  utl::info FLW 941 "$name: $count pins at the M7 strap ends"
}
