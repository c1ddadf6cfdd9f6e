set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(FLOW_DEF)

set wires [expr {[info exists ::env(FLOW_IMAGE_WIRES)] && $::env(FLOW_IMAGE_WIRES)}]
gui::set_display_controls "Nets/Signal" visible $wires
gui::set_display_controls "Nets/Clock" visible $wires
if {$wires} {
  # the grid and the filler cells would cover the wiring
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
}
gui::set_display_controls "Misc/Instances/names" visible false
gui::set_display_controls "Misc/Scale bar" visible true
if {[info exists ::env(FLOW_IMAGE_GRID)] && !$::env(FLOW_IMAGE_GRID)} {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible false
  # cell density shows the placement where single cells are smaller than a pixel
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_heatmap Placement rebuild
  gui::set_display_controls "Heat Maps/Placement Density" visible true
}

# cells of a change, picked out by name over the placed cells alone
if {[info exists ::env(FLOW_IMAGE_HIGHLIGHT)]} {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Layers/*" visible false
  foreach pattern $::env(FLOW_IMAGE_HIGHLIGHT) {
    select -type Inst -name $pattern -highlight 0
  }
}

# without an area the offscreen view has no size
set die [[ord::get_db_block] getDieArea]
set area [lmap v [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $v }]
if {[info exists ::env(FLOW_IMAGE_AREA)]} {
  set area $::env(FLOW_IMAGE_AREA)
}
set resolution [expr {[info exists ::env(FLOW_IMAGE_RESOLUTION)] ? $::env(FLOW_IMAGE_RESOLUTION) : 0.3}]
save_image -area $area -resolution $resolution $::env(FLOW_IMAGE)
