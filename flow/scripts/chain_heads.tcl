read_db $::env(FLOW_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_centre {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc routed_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} { return -1 }
  return [$wire getLength]
}

# From each scan input forward through buffers and inverters to the first
# scan flop: the cells on the way, the routed wire and the distances.
set heads {}
set rows {}
for {set chain 0} {$chain < 8} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set pin [pin_centre $port]
  set net [$port getNet]
  set wire 0
  set cells {}
  set inverters 0
  set head ""
  for {set depth 0} {$depth < 20 && $head eq ""} {incr depth} {
    set length [routed_length $net]
    if {$length < 0} {
      utl::error FLW 961 "net [$net getName] on chain $chain has no routed wire"
    }
    incr wire $length
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        set head $inst
        break
      }
      if {[regexp {^(BUF|HB|INV)} $master]} {
        set next $inst
      }
    }
    if {$head ne ""} break
    if {$next eq ""} {
      utl::error FLW 962 "chain $chain: no buffer or scan flop on net [$net getName]"
    }
    lappend cells [$next getName]
    if {[string match INV* [[$next getMaster] getName]]} { incr inverters }
    set net [[$next findITerm Y] getNet]
  }
  if {$head eq ""} {
    utl::error FLW 963 "chain $chain: no scan flop within 20 cells of its input"
  }
  set flop [centre $head]
  set distance [expr {(abs([lindex $flop 0] - [lindex $pin 0]) + abs([lindex $flop 1] - [lindex $pin 1])) / double($dbu)}]
  lappend heads $head
  lappend rows [format "%d\t%s\t%.1f\t%.1f\t%s\t%d" $chain [$head getName] $distance [expr {$wire / double($dbu)}] [join $cells ,] $inverters]
}

# shift-mode hold at FF from each scan input to its head, one corner loaded
set platform $::env(PLATFORM_DIR)
foreach vt {LVT SLVT} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_FF_nldm_2*.lib*] { read_liberty $lib }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
set ::clock_tree_built 1
read_sdc constraints/hondara_mtx.shift.sdc
set_propagated_clock [all_clocks]
read_spef $::env(FLOW_SPEF)

set out [open $::env(FLOW_HEADS) w]
puts $out "chain\thead\tdistance_um\twire_um\tcells\tinverters\tshift_hold_ff_ps"
foreach row $rows head $heads {
  set pin [get_pins -of_objects [get_cells [$head getName]] -filter "lib_pin_name == SI"]
  set path [find_timing_paths -path_delay min -to $pin]
  if {[llength $path] == 0} {
    utl::error FLW 964 "no hold path to [$head getName]/SI"
  }
  puts $out [format "%s\t%.1f" $row [expr {[$path slack] * 1e12}]]
}
close $out
