set platform $::env(PLATFORM_DIR)
read_db $::env(FLOW_DB)
foreach vt {LVT SLVT} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_TT_nldm_2*.lib*] { read_liberty $lib }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_sdc constraints/hondara_mtx.func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# assumed activity, and the SRAM power of the limits
set_power_activity -input -activity 0.1
foreach inst [get_cells -filter "ref_name == fakeram_256x64"] {
  set_pdnsim_inst_power -inst [get_full_name $inst] -power 0.004
}
report_power
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -voltage_file $::env(FLOW_IR_DIR)/$net.voltage.csv
}
