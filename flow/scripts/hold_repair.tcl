# delay cells for hold repair alone
# The platform bars every fractional-drive cell (*xp*), and with it the delay
# cells HB1xp67 to HB4xp67, so hold repair could pad an end only with BUFx2
# and BUFx4. The flow's repair is split here: setup first with the delay cells
# barred, then hold with their LVT flavour free. The flow calls this helper
# after the tree and at global routing. HOLD_REPAIR_ARGS holds the repair's
# own options for hold.
set ::delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

if {[info commands ::flow_repair_timing_helper] eq ""} {
  rename ::repair_timing_helper ::flow_repair_timing_helper
}

proc ::repair_timing_helper {args} {
  set_dont_use $::delay_cells
  ::flow_repair_timing_helper -setup {*}$args
  unset_dont_use $::delay_cells
  ::flow_repair_timing_helper -hold {*}$::env(HOLD_REPAIR_ARGS) {*}$args
  set_dont_use $::delay_cells
}
