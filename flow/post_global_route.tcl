# repair on the global route's parasitics
# The stock stage repairs setup and hold in one call, legalizes and reroutes, and route-12's database was
# written at -2.210 ns after that call had reported -0.048 ns. Here each repair is followed by legalization
# and an incremental route, and the result is timed before the database is written.
proc reroute_changed {step} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  # the timer's own figures are in seconds
  puts [format "global route repair: after %s, setup %.3f ns (tns %.3f ns), hold %.3f ns" $step \
    [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::total_negative_slack_cmd max] * 1e9}] \
    [expr {[sta::worst_slack_cmd min] * 1e9}]]
}

# The port budgets count from the mean register arrival, which the routed clock wires move, so the mode SDC is
# read again on the global route's parasitics.
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC_FILE)
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
reroute_changed "repair_design"

# Legalizing the repaired cells moves some of them up to 75 um, so setup is repaired again on the new routes.
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
reroute_changed "setup repair"
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
reroute_changed "second setup repair"

# In grt-19 the hold cells and their legalization left 0.300 ns of setup and nine slew limits broken at memory
# inputs, so limits and setup are repaired again after hold, twice, because with the spare grid of 9 by 5 the
# first pass ended at -0.505 ns and the second at -0.262 ns (spares-9x5).
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
reroute_changed "hold repair"
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
reroute_changed "repair after hold"
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
reroute_changed "final repair"

# diodes that the repairs took away from their pins
source [file join [file dirname [info script]] macro_diodes.tcl]
global_route -start_incremental
macro_diodes reuse
source [file join [file dirname [info script]] connect_supplies.tcl]
global_route -end_incremental

# the stage wrote its guides before this hook ran
write_guides $::env(RESULTS_DIR)/route.guide
