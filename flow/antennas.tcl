# antenna repair after the detailed route, in place of the flow's own round (see antenna_room.tcl)
# Each round makes room beside the violated pins, inserts diodes with a 30% margin and up to five a net, fills
# the rest of the room with decap and routes again. ANTENNA_ROUNDS (default 5) bounds the rounds; 0 skips them.
source [file join [file dirname [info script]] antenna_room.tcl]
set rounds [expr {[info exists ::env(ANTENNA_ROUNDS)] ? $::env(ANTENNA_ROUNDS) : 5}]
for {set round 1} {$round <= $rounds} {incr round} {
  set report $::env(REPORTS_DIR)/drt_antennas_round_$round.log
  if {[check_antennas -report_file $report] == 0} {
    break
  }
  antenna_room $report
  repair_antennas -ratio_margin 30 -iterations 5
  source [file join [file dirname [info script]] decap.tcl]
  detailed_route {*}$::all_args
}
