read_db $::env(FLOW_DB)
file mkdir [file dirname $::env(FLOW_DEF)]
write_def $::env(FLOW_DEF)
if {[info exists ::env(FLOW_NETLIST)]} {
  write_verilog $::env(FLOW_NETLIST)
}
