# timing and electrical repair on the routed database
# Sign-off extracts the routed wires, and their parasitics differ from the global route's estimate that the
# last repair saw, so the routed design is extracted the same way and repaired once more when it misses.
set block [ord::get_db_block]
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set spef $::env(RESULTS_DIR)/5_2_eco.spef

proc eco_extract {rules spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  read_spef $spef
}

proc eco_misses {} {
  set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  puts [format "eco: setup %.3f ns, hold %.3f ns, %d slew and %d capacitance misses" $setup $hold $slew $capacitance]
  return [expr {$setup < 0 || $hold < 0 || $slew > 0 || $capacitance > 0}]
}

# cut resistances as the kit gives them
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
eco_extract $rules $spef
if {![eco_misses]} {
  puts "eco: nothing to repair"
  return
}

# every net's pins, with their cells' masters and places, before the repair
proc eco_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    set before([$net getName]) [eco_signature $net]
  }
}

# Decap fills every gap, so it is taken out to give the repair room and put back after it.
global_route -start_incremental
remove_fillers
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup_margin 0.05 -hold_margin 0.05 -repair_tns 100 -verbose
detailed_placement
check_placement
source [file join [file dirname [info script]] decap.tcl]

# The router reads back its own wires at the memory pins and the block's pins as diagonal segments and
# stops (DRT-1010), so every net on a memory pin or a block pin is routed again as well.
proc eco_on_macro {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

# the wires of every net whose pins were added, removed, changed or moved are routed again
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {[info exists before($name)] && $before($name) eq [eco_signature $net] && ![eco_on_macro $net]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr touched
}
puts "eco: $touched nets routed again"
global_route -end_incremental -allow_congestion
set iterations 64
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
  set iterations $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1 -droute_end_iter $iterations

# rerouted nets can break the antenna rule again
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1 -droute_end_iter $iterations
}

eco_extract $rules $spef
eco_misses
