source [file join [file dirname [info script]] supply_pins.tcl]
source [file join [file dirname [info script]] place_clock_gates.tcl]
