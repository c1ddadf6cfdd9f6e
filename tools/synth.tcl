set top $env(DESIGN_NAME)
set out $env(SYNTH_DIR)
file mkdir $out

set_thread_count $env(SYNTH_THREADS)

# slow corner libraries
# LVT comes first, so that its units and flops lead, and the SRAM view last.
read_liberty $env(SYNTH_LIBS)

# cells without a scan twin
set_dont_use $env(SYNTH_DONT_USE)

# An SLVT cell counts as this much larger than its LVT twin, which holds
# SLVT to a small share of the cells.
set_layout_estimate -figures [list leak_price $env(SYNTH_LEAK_PRICE)]

set parameters {}
foreach setting $env(SYNTH_PARAMS) { lappend parameters -parameter $setting }
read_rtl -top $top -ignore_assertions {*}$parameters {*}$env(SYNTH_RTL)

# Registers keep their names and polarity, so that the scan stitch and the
# equivalence check find every one of them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# register-level clock gates
set_clock_gating -cells $env(SYNTH_CLOCK_GATE)

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

synthesize -stages $out/stages

write_netlist $out/$top.synth.v
write_hints $out/hints
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
