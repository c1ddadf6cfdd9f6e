# Port budgets follow the registers' mean clock arrival once the tree exists,
# so the constraints are read again before the repair.
set ::clock_tree_built 1
read_sdc $::env(HONDARA_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
