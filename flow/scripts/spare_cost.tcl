set platform $::env(PLATFORM_DIR)
read_db $::env(FLOW_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# typical corner, the power corner of sign-off
foreach vt {LVT SLVT} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_TT_nldm_2*.lib*] { read_liberty $lib }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

# area of the placed cells, by spare and by the rest
set spare_area 0.0
set cell_area 0.0
set spares {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" && ![string match CORE* [$master getType]]} continue
  if {[$master getType] eq "CORE_SPACER" || [$master getType] eq "CORE_WELLTAP"} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  if {[regexp {^spare_g[0-9]+_} [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
    lappend spares [$inst getName]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# leakage from the models, in the power report's leakage column; the
# spares' inputs are tied, so they do not switch
proc leakage_of {cells} {
  with_output_to_variable text { report_power -instances $cells -digits 6 }
  set total 0.0
  foreach line [split $text "\n"] {
    if {[llength $line] == 5 && [string is double -strict [lindex $line 2]]} {
      set total [expr {$total + [lindex $line 2]}]
    }
  }
  return $total
}
set spare_leakage [leakage_of [get_cells spare_g*]]
set all_leakage [leakage_of [get_cells *]]

set out [open $::env(FLOW_SPARE_COST) w]
puts $out [format "spare cells %d, area %.1f um2 (%.2f%% of %.1f um2 of standard cells)" \
  [llength $spares] $spare_area [expr {100 * $spare_area / ($spare_area + $cell_area)}] [expr {$spare_area + $cell_area}]]
puts $out [format "leakage at TT from the cell models: spares %.3g W of %.3g W (%.2f%%)" \
  $spare_leakage $all_leakage [expr {100 * $spare_leakage / $all_leakage}]]
close $out
