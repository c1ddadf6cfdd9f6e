read_db $::env(FLOW_DB)
file mkdir [file dirname $::env(FLOW_DEF)]
write_def $::env(FLOW_DEF)

# the final netlist leaves out filler, decap and tap cells
if {[info exists ::env(FLOW_NETLIST)]} {
  set physical {}
  if {[info exists ::env(FLOW_NETLIST_LOGIC)] && $::env(FLOW_NETLIST_LOGIC)} {
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
            || [string match DECAP* [$master getName]]} {
          lappend physical [$master getName]
        }
      }
    }
  }
  write_verilog -remove_cells $physical $::env(FLOW_NETLIST)
}
