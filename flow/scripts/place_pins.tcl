# Signal pins keep the places of release 1.2, which chip integration has
# wired to. They come from its pin frame, written from that layout; the
# regions that first placed them are in the floorplan plan.
set frame [open $::env(PIN_FRAME_DEF)]
set text [read $frame]
close $frame
if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> section]} {
  utl::error FLW 925 "no PINS section in $::env(PIN_FRAME_DEF)"
}
set dbu 1000.0
regexp {UNITS DISTANCE MICRONS (\d+)} $text -> dbu
set placed 0
foreach entry [lrange [split [string map [list "\n    - " "\x01"] $section] "\x01"] 1 end] {
  if {![regexp {^(\S+) \+ NET} $entry -> name]} continue
  if {[string match *USE\ POWER* $entry] || [string match *USE\ GROUND* $entry]} continue
  if {![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N} \
      $entry -> layer x0 y0 x1 y1 x y]} {
    utl::error FLW 926 "pin $name of the frame has no shape that this script reads"
  }
  set centre_x [expr {($x + ($x0 + $x1) / 2.0) / $dbu}]
  set centre_y [expr {($y + ($y0 + $y1) / 2.0) / $dbu}]
  place_pin -pin_name $name -layer $layer -location [list $centre_x $centre_y] \
    -pin_size [list [expr {($x1 - $x0) / $dbu}] [expr {($y1 - $y0) / $dbu}]]
  incr placed
}
set ports [llength [get_ports *]]
if {$placed != $ports} {
  utl::error FLW 927 "the frame places $placed of $ports ports"
}
utl::info FLW 928 "$placed pins placed from $::env(PIN_FRAME_DEF)"
