# port budgets count from the built tree, so the mode SDC is read again before repair
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC_FILE)

source [file join [file dirname [info script]] clock_leaves.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]
source [file join [file dirname [info script]] macro_clock.tcl]
read_sdc $::env(MODE_SDC_FILE)

# Shift paths are left untimed by the functional mode's case analysis, so their hold is repaired first in
# the shift mode's own constraints.
read_sdc $::env(SHIFT_SDC_FILE)
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

read_sdc $::env(MODE_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper

# Setup repair strings long chains of rebuffer cells on side branches (one of 42 on s_axis_tuser), which
# then become the critical path. Chains of three or more are removed and setup is repaired without new
# buffers.
set block [ord::get_db_block]
set chained {}
foreach inst [$block getInsts] {
  if {![string match rebuffer* [$inst getName]]} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  foreach iterm [$input getITerms] {
    if {[$iterm isOutputSignal] && [string match rebuffer* [[$iterm getInst] getName]]} {
      set upstream [[[$iterm getInst] findITerm A] getNet]
      foreach other [$upstream getITerms] {
        if {[$other isOutputSignal] && [string match rebuffer* [[$other getInst] getName]]} {
          lappend chained [$inst getName]
        }
      }
    }
  }
}
puts "rebuffer cells in chains: [llength $chained]"
if {[llength $chained] > 0} {
  remove_buffers {*}$chained
  estimate_parasitics -placement
  repair_timing -setup -skip_buffering -setup_margin 0 -verbose
}

detailed_placement
check_placement
source [file join [file dirname [info script]] connect_supplies.tcl]
