# clock wires go on M5 to M7
# Their rule doubles the spacing alone. The width tables of M5 to M7 step from
# the minimum straight to five times it, so the router wrote double-width
# wires back at the minimum width, and without the wider spacing.
set_wire_rc -clock -layer M5
create_ndr -name clock_double -spacing {M1:M4 *1 M5:M7 *2}

# SRAM clock pins off the tree
# The tree builder gives macros a tree of their own, which reaches them well
# ahead of the flip-flops. Their pins are taken off here and joined to the
# register tree once it is built (flow/scripts/after_clock_tree.tcl).
set ::sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} continue
  lappend ::sram_clocks [list $inst [$net getName]]
  $pin disconnect
}
utl::info FLW 950 "[llength $::sram_clocks] SRAM clock pins taken off the tree"
