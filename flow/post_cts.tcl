# port budgets count from the built tree, so the mode SDC is read again before repair
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC_FILE)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement
