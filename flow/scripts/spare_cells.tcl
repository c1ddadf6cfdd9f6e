set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# spare groups after global placement, before the tree
# Group centres are chosen from the placed cells, farthest first, until every
# standard cell lies within the radius of a centre. The radius leaves 5 um of
# the 25 um reach for the spread of a group once legalized and for cells
# that the tree and repair add later.
set radius [expr {20.0 * $dbu}]
set bin [expr {2.0 * $dbu}]

# one group: kind, cell, count
set group_mix {
  flop SDFHx1_ASAP7_75t_L 2
  and AND2x2_ASAP7_75t_L 1
  or OR2x2_ASAP7_75t_L 1
  ao AO21x1_ASAP7_75t_L 1
  oa OA21x2_ASAP7_75t_L 1
  aoi AOI21x1_ASAP7_75t_L 1
  inv INVx2_ASAP7_75t_L 2
  buf BUFx4_ASAP7_75t_L 2
  nand NAND2x1_ASAP7_75t_L 1
  nor NOR2x1_ASAP7_75t_L 1
  xor XOR2x1_ASAP7_75t_L 1
  mux AO22x1_ASAP7_75t_L 1
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
# inputs on one tie cell
set tie_loads 13

# Centres stay off the SRAMs with their halos and off the root clock gates,
# because a group stacked there was moved by up to 16 um in legalization.
set macro_margin [expr {2.5 * $dbu}]
set gate_margin [expr {4.0 * $dbu}]
set ::keep_out {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set margin $macro_margin
  } elseif {[string match u_gate_* [$inst getName]]} {
    set margin $gate_margin
  } else {
    continue
  }
  set box [$inst getBBox]
  lappend ::keep_out [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
proc allowed {point} {
  lassign $point x y
  foreach box $::keep_out {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 0 }
  }
  return 1
}

# occupied bins of the standard-cell area
set points {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  set box [$inst getBBox]
  set x [expr {int((([$box xMin] + [$box xMax]) / 2) / $bin)}]
  set y [expr {int((([$box yMin] + [$box yMax]) / 2) / $bin)}]
  dict set points "$x,$y" [list [expr {($x + 0.5) * $bin}] [expr {($y + 0.5) * $bin}]]
}
set points [dict values $points]
if {[llength $points] == 0} { utl::error FLW 980 "no placed standard cell for the spare groups" }
set ::sites {}
foreach point $points {
  if {[allowed $point]} { lappend ::sites $point }
}

# the allowed bin nearest a point
proc nearest_site {point} {
  set best ""
  set best_gap -1
  foreach site $::sites {
    set gap [expr {hypot([lindex $site 0] - [lindex $point 0], [lindex $site 1] - [lindex $point 1])}]
    if {$best_gap < 0 || $gap < $best_gap} {
      set best $site
      set best_gap $gap
    }
  }
  return $best
}

# first centre nearest the cells' mean, then the farthest cell each time
set sum_x 0.0
set sum_y 0.0
foreach point $points {
  set sum_x [expr {$sum_x + [lindex $point 0]}]
  set sum_y [expr {$sum_y + [lindex $point 1]}]
}
set mean [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
set first ""
set best -1
foreach point $::sites {
  set gap [expr {hypot([lindex $point 0] - [lindex $mean 0], [lindex $point 1] - [lindex $mean 1])}]
  if {$best < 0 || $gap < $best} {
    set best $gap
    set first $point
  }
}
set centres [list $first]
set nearest {}
foreach point $points {
  lappend nearest [expr {hypot([lindex $point 0] - [lindex $first 0], [lindex $point 1] - [lindex $first 1])}]
}
while 1 {
  set far -1
  set far_index 0
  for {set index 0} {$index < [llength $nearest]} {incr index} {
    if {[lindex $nearest $index] > $far} {
      set far [lindex $nearest $index]
      set far_index $index
    }
  }
  if {$far <= $radius} break
  set centre [nearest_site [lindex $points $far_index]]
  if {[lsearch -exact $centres $centre] >= 0} {
    utl::error FLW 983 "bin [lindex $points $far_index] lies [expr {$far / $dbu}] um from every centre, and its nearest allowed bin is one already"
  }
  lappend centres $centre
  for {set index 0} {$index < [llength $points]} {incr index} {
    set point [lindex $points $index]
    set gap [expr {hypot([lindex $point 0] - [lindex $centre 0], [lindex $point 1] - [lindex $centre 1])}]
    if {$gap < [lindex $nearest $index]} { lset nearest $index $gap }
  }
}

# cells of each group, stacked round its centre and legalized by detailed
# placement; inputs tied low, outputs open
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set report [open $::env(REPORTS_DIR)/spare_cells.txt w]
puts $report "# written by flow/scripts/spare_cells.tcl: group, x and y of the centre in um, cells"
set group 0
set spares 0
foreach centre $centres {
  set prefix [format "spare_g%02d" $group]
  set members {}
  set made {}
  foreach {kind cell count} $group_mix {
    set master [$db findMaster $cell]
    if {$master eq "NULL"} { utl::error FLW 981 "no cell $cell for the spare groups" }
    for {set copy 0} {$copy < $count} {incr copy} {
      set index [expr {[dict exists $made $kind] ? [dict get $made $kind] : 0}]
      dict set made $kind [expr {$index + 1}]
      set inst [odb::dbInst_create $block $master ${prefix}_$kind$index]
      lappend members [$inst getName]
    }
  }
  set inputs {}
  foreach name $members {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { lappend inputs $iterm }
    }
  }
  set tie_count [expr {([llength $inputs] + $tie_loads - 1) / $tie_loads}]
  for {set tie 0} {$tie < $tie_count} {incr tie} {
    set tie_inst [odb::dbInst_create $block $tie_master ${prefix}_tie$tie]
    set net [odb::dbNet_create $block ${prefix}_low$tie]
    [$tie_inst findITerm L] connect $net
    foreach iterm [lrange $inputs [expr {$tie * $tie_loads}] [expr {($tie + 1) * $tie_loads - 1}]] {
      $iterm connect $net
    }
    $net setDoNotTouch 1
    lappend members [$tie_inst getName]
  }
  set slot 0
  foreach name $members {
    set inst [$block findInst $name]
    set dx [expr {($slot % 4 - 2) * 1.0 * $dbu}]
    set dy [expr {($slot / 4 - 2) * $row_height}]
    $inst setLocation [expr {int([lindex $centre 0] + $dx)}] [expr {int([lindex $centre 1] + $dy)}]
    $inst setPlacementStatus PLACED
    # A flip-flop that may not be touched stops the tree builder, which
    # looks at every register, so the spare flip-flops stay free.
    if {![string match *_flop* $name]} { $inst setDoNotTouch 1 }
    incr slot
  }
  incr spares [llength $members]
  puts $report [format "%s %.2f %.2f %d" $prefix [expr {[lindex $centre 0] / $dbu}] [expr {[lindex $centre 1] / $dbu}] [llength $members]]
  incr group
}
close $report
global_connect
utl::info FLW 982 "$spares spare and tie cells in $group groups, every placed cell within [expr {$radius / $dbu}] um of a centre"
