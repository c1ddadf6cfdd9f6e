source [file join [file dirname [info script]] floorplan_plan.tcl]

lassign [plan::core] x0 y0 x1 y1
lassign [plan::macro_size] width height

set banks [plan::macros "g_bank*"]
set logs [plan::macros "u_log*"]
if {[llength $banks] != 8 || [llength $logs] != 2} {
  utl::error FLW 901 "expected 8 shadow banks and 2 log SRAMs, found [llength $banks] and [llength $logs]"
}

proc put {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts "macro [$inst getName] at $x $y $orient"
}

# bank rows, flush with the north-east and south-east corners
set north_y [expr {$y1 - $height}]
foreach inst [lrange $banks 0 3] place [plan::pair_row 4 $x1] {
  lassign $place x orient
  put $inst $x $north_y $orient
}
foreach inst [lrange $banks 4 7] place [plan::pair_row 4 $x1] {
  lassign $place x orient
  put $inst $x $y0 $orient
}

# log pair west of the north banks
foreach inst $logs place [plan::pair_row 2 [plan::bank_row_west]] {
  lassign $place x orient
  put $inst $x $north_y $orient
}
