read_db $::env(FLOW_DB)
set block [ord::get_db_block]
set findings 0

proc finding {text} {
  upvar #0 findings findings
  incr findings
  puts "gate: $text"
}

# placement
if {[catch { set illegal [check_placement -verbose] } message]} {
  finding "check_placement: $message"
} elseif {[string is integer -strict $illegal] && $illegal != 0} {
  finding "check_placement reports $illegal cells"
}

# macros
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    finding "macro [$inst getName] leaves the core"
  }
  if {![$inst isFixed]} { finding "macro [$inst getName] is not fixed" }
  foreach other $macros {
    if {$other eq $inst || [$other getName] <= [$inst getName]} continue
    set b [$other getBBox]
    if {[$box xMin] < [$b xMax] && [$b xMin] < [$box xMax] && [$box yMin] < [$b yMax] && [$b yMin] < [$box yMax]} {
      finding "macros [$inst getName] and [$other getName] overlap"
    }
  }
}

# supplies
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr open
      if {$open <= 10} { finding "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected" }
    }
  }
}
if {$open > 10} { finding "[expr {$open - 10}] more supply pins are unconnected" }
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} { finding "no net $name"; continue }
  if {[llength [$net getBTerms]] == 0} { finding "$name has no pins" }
  if {[llength [$net getSWires]] == 0} { finding "$name has no grid" }
}

puts "gate: $findings findings"
if {$findings > 0} { exit 1 }
