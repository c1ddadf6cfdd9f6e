source [file join [file dirname [info script]] floorplan_plan.tcl]

lassign [plan::die] die_x0 die_y0 die_x1 die_y1
set height [expr {$die_y1 - $die_y0}]
set width [expr {$die_x1 - $die_x0}]

proc span {edge from to} {
  return [format "%s:%.3f-%.3f" $edge $from $to]
}

proc ports {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
  }
  return [lsort -dictionary $names]
}

# west edge
set_io_pin_constraint -region [span left [expr {0.56 * $height}] [expr {0.96 * $height}]] \
  -pin_names [ports {obs_valid obs_ready obs_data[*]}] -group -order
set_io_pin_constraint -region [span left [expr {0.50 * $height}] [expr {0.53 * $height}]] \
  -pin_names clk_trace
set_io_pin_constraint -region [span left [expr {0.04 * $height}] [expr {0.44 * $height}]] \
  -pin_names [ports {stim_valid stim_ready stim_data[*]}] -group -order

# north edge, over the channel of the log pair
set log_x0 [plan::log_pair_west]
set log_x1 [plan::bank_row_west]
set_io_pin_constraint -region [span top $log_x0 $log_x1] \
  -pin_names [ports {log_valid log_ready log_data[*]}] -group -order

# south edge; the core clock goes beside the west end of the south bank row,
# which starts at about the middle, so that its gates sit on open rows
set clock_x [expr {min($die_x0 + $width / 2, [plan::bank_row_west]) - 6.0}]
set_io_pin_constraint -region [span bottom [expr {$clock_x - 1.0}] [expr {$clock_x + 1.0}]] \
  -pin_names clk_core
set_io_pin_constraint -region [span bottom [expr {0.20 * $width}] [expr {$clock_x - 3.0}]] \
  -pin_names [ports {core_rst_n trace_rst_n scan_en scan_in[*] scan_out[*]}] -group -order

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2.0
