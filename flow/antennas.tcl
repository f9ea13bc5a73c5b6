# antenna repair after the detailed route, in a session of its own (see antenna_room.tcl)
# usage: ANTENNA_DESIGN=FILE.odb ANTENNA_OUTPUT=FILE.odb ANTENNA_REPORTS=DIR [ANTENNA_ROUNDS=N]
#        openroad -threads N -no_init -exit flow/antennas.tcl
# Each round makes room beside the violated pins, inserts diodes with a 30% margin, fills the rest of the room
# with decap and routes again, up to ANTENNA_ROUNDS rounds (default 5). On a routed design the repair makes one
# pass whatever -iterations asks (GRT-0121), so each round inserts one set of diodes.
# The rounds run on the routed database read from its file. Run in the session that routed it (route-17c, as the
# detailed route's post hook), the first round's repair added a second diode with a legalization of all 88,300
# cells, and the router then stood at 2 to 6 violations after 57 iterations; on the same first pass read from
# its file (route-17b), the repair routed clean in 9 iterations.
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/antenna_room.tcl
read_db $::env(ANTENNA_DESIGN)
set reports [file normalize $::env(ANTENNA_REPORTS)]
file mkdir $reports
set route_args [list -output_drc $reports/5_route_antenna_drc.rpt -output_maze $reports/antenna_maze.log \
  -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5]
set rounds [expr {[info exists ::env(ANTENNA_ROUNDS)] ? $::env(ANTENNA_ROUNDS) : 5}]
set violations 0
set done 0
for {set round 1} {$round <= $rounds} {incr round} {
  set report $reports/drt_antennas_round_$round.log
  if {[check_antennas -report_file $report] == 0} {
    break
  }
  antenna_room $report
  repair_antennas -ratio_margin 30 -iterations 5
  source $flow_dir/decap.tcl
  detailed_route {*}$route_args
  set violations [drt::detailed_route_num_drvs]
  incr done
}
set antennas [check_antennas -report_file $reports/drt_antennas.log]
write_db $::env(ANTENNA_OUTPUT)
puts "antennas: $done rounds, $violations router violations after the last, $antennas antenna violations"

# A few router violations can stay after the rounds (3 shorts over work bank W2 in route-19). They go on to the
# ECO, whose own route must end without any, so only an antenna violation stops the flow here.
exit [expr {$antennas > 0}]
