namespace eval plan {
  variable channel 18.0
  variable halo 2.0
  variable macro_master fakeram_256x64

  proc block {} { return [ord::get_db_block] }

  proc um {dbu} { return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}] }

  proc dbu {um} { return [expr {round($um * [[block] getDbUnitsPerMicron])}] }

  proc core {} {
    set box [[block] getCoreArea]
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }

  proc die {} {
    set box [[block] getDieArea]
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }

  # SRAMs by name pattern
  proc macros {pattern} {
    variable macro_master
    set found {}
    foreach inst [[block] getInsts] {
      if {[[$inst getMaster] getName] eq $macro_master && [string match $pattern [$inst getName]]} {
        lappend found [list [$inst getName] $inst]
      }
    }
    return [lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }]
  }

  proc macro_size {} {
    variable macro_master
    set master [[ord::get_db] findMaster $macro_master]
    return [list [um [$master getWidth]] [um [$master getHeight]]]
  }

  # mirrored pairs ending at x_end
  # MY comes first and R0 after the channel, so both pin edges face it.
  proc pair_row {count x_end} {
    variable channel
    lassign [macro_size] width
    set span [expr {$count * $width + ($count / 2) * $channel}]
    set x [expr {$x_end - $span}]
    set places {}
    for {set i 0} {$i < $count} {incr i} {
      if {$i % 2 == 0} {
        lappend places [list $x MY]
        set x [expr {$x + $width + $channel}]
      } else {
        lappend places [list $x R0]
        set x [expr {$x + $width}]
      }
    }
    return $places
  }

  # west ends of the rows
  proc bank_row_west {} {
    lassign [core] x0 y0 x1 y1
    return [lindex [lindex [pair_row 4 $x1] 0] 0]
  }

  proc log_pair_west {} {
    return [lindex [lindex [pair_row 2 [bank_row_west]] 0] 0]
  }
}
