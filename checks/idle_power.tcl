set platform $::env(PLATFORM_DIR)

# typical corner
foreach vt {LVT SLVT} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_TT_nldm_2*.lib*] { read_liberty $lib }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

# netlist and parasitics
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] { read_lef $lef }
read_lef $platform/lef/fakeram_256x64.lef
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_verilog $::env(CHECK_NETLIST)
  link_design hondara_mtx
  read_sdc $::env(CHECK_SDC)
  read_spef $::env(CHECK_SPEF)
} else {
  read_def $::env(CHECK_DEF)
  read_sdc $::env(CHECK_SDC)
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

# activity of one window
read_saif -scope $::env(CHECK_SCOPE) $::env(CHECK_ACTIVITY)
report_activity_annotation
report_power -digits 6 > $::env(CHECK_REPORT)
puts "POWER REPORT $::env(CHECK_REPORT)"
