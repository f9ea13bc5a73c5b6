# post-route repair of the routed database against its own extraction
# ECO_DESIGN is read and ECO_OUTPUT written; spef files, reports and the router's markers go to ECO_WORK.
set eco_script [file normalize [info script]]
set project [file dirname [file dirname $eco_script]]
set flow_dir [file join $project flow]
set work [file normalize $::env(ECO_WORK)]
file mkdir $work
cd $project

if {[info exists ::env(ECO_EXTRACT)]} {
  read_db $::env(ECO_EXTRACT)
  foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  write_spef $::env(ECO_SPEF)
  exit
}

# antenna repair, fill and supplies, in a session of its own
# Antenna repair in the session that routed the changed nets alone crashed inside the global router, so the
# routed database is read again from its file here.
if {[info exists ::env(ECO_ANTENNA)]} {
  read_db $::env(ECO_ANTENNA)
  source $flow_dir/antenna_room.tcl
  set violations 0
  # Plain repair put one diode a round on lane 0's imag_high[18] and left it at a ratio of 344 against 200
  # after three rounds, so each round repairs with a 30% margin, beside the pin (antenna_room.tcl). On a routed
  # design the repair makes one pass whatever -iterations asks (GRT-0121).
  for {set round 0} {$round < 3 && [check_antennas -report_file $work/antennas_round_$round.rpt]} {incr round} {
    antenna_room $work/antennas_round_$round.rpt
    repair_antennas -ratio_margin 30 -iterations 5
    source $flow_dir/decap.tcl
    detailed_route -output_drc $work/5_route_eco_antenna_drc.rpt -verbose 1
    set violations [drt::detailed_route_num_drvs]
  }
  set antennas [check_antennas -report_file $work/antennas.rpt]

  # The fill goes by the rows as the placer last read them, in the repair's legalization, and decap.tcl adds its
  # cells through the database after that: in route-19 the fill then covered its 20 new cells. check_placement
  # reads the rows again.
  check_placement
  filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
  check_placement
  source $flow_dir/connect_supplies.tcl
  write_db $::env(ECO_ANTENNA_OUTPUT)
  puts "eco antennas: $violations violations, $antennas antenna violations"
  exit [expr {$violations + $antennas > 0}]
}

read_db $::env(ECO_DESIGN)
set block [ord::get_db_block]

# libraries, slow and fast
set stdcell_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
define_corners slow fast
foreach {corner stdcell_view sram_view} {slow slow_1p08V_125C slow_1p08V_125C fast fast_1p32V_m40C fast_1p32V_m55C} {
  read_liberty -corner $corner $stdcell_lib/sg13g2_stdcell_$stdcell_view.lib
  foreach macro {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
    read_liberty -corner $corner $sram_lib/${macro}_$sram_view.lib
  }
}
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# extraction as sign-off makes it, in a session of its own
# Extraction reorders the wires of the database it reads, and the detailed router then stops on the reordered
# wires at macro and port pins (DRT-1010), so the routed database is extracted from its file.
# Sign-off times the slow corner with every capacitance 12% up and the fast corner with it 12% down, so the
# nominal extraction is written once and scaled by its capacitance unit.
proc extract {name design} {
  global work eco_script
  exec env ECO_EXTRACT=$design ECO_SPEF=$work/$name.spef openroad -no_init -no_splash -exit $eco_script \
    >& $work/extract_$name.log
  set file [open $work/$name.spef]
  set nominal [read $file]
  close $file
  set header_end [string first *NAME_MAP $nominal]
  foreach {corner factor} {slow 1.12 fast 0.88} {
    set file [open $work/${name}_$corner.spef w]
    puts -nonewline $file [string map [list "*C_UNIT 1 PF" "*C_UNIT $factor PF"] [string range $nominal 0 $header_end]]
    puts -nonewline $file [string range $nominal [expr {$header_end + 1}] end]
    close $file
    read_spef -corner $corner $work/${name}_$corner.spef
  }
}

proc read_mode {mode} {
  set ::clock_tree_built 1
  read_sdc constraints/$mode.sdc
  set_propagated_clock [all_clocks]
}

proc figures {label mode} {
  set line "eco: $label $mode:"
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    append line [format " setup %s %.3f ns (tns %.3f)," $corner [expr {[sta::worst_slack_scene $scene max] * 1e9}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}]]
  }
  foreach corner {slow fast} {
    append line [format " hold %s %.3f ns," $corner [expr {[sta::worst_slack_scene [sta::find_scene $corner] min] * 1e9}]]
  }
  append line [format " %d setup and %d hold endpoints, %d slew and %d capacitance pins" [sta::endpoint_violation_count max] \
    [sta::endpoint_violation_count min] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  puts $line
  report_check_types -max_slew -max_capacitance -violators > $::work/${label}_${mode}_electrical.rpt
}

extract before $::env(ECO_DESIGN)
read_mode func
figures before func
read_mode shift
figures before shift
read_mode func

# pins of every net and the cells at them, before the repair
proc pins_of {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    set pins_before([$net getName]) [pins_of $net]
  }
}

# Fill and decap take every gap, so they are removed for the repair and put back after it.
remove_fillers
foreach inst [$block getInsts] {
  set master_before([$inst getName]) [[$inst getMaster] getName]
}

# Unchanged nets keep their extracted parasitics. Nets that the repair changes are estimated from their Steiner
# trees with the per-layer figures fitted to sign-off, since the global router's incremental mode stops on
# GRT-0703 when it is opened on a routed database.
est::set_parasitics_src placement
source $flow_dir/layer_rc.tcl

# clock moves for the last failing paths, in the rounds that the make file names
if {[info exists ::env(ECO_SKEW)] && $::env(ECO_SKEW)} {
  source $flow_dir/skew.tcl
}
source $flow_dir/late_leaves.tcl

# repair
set cells_before [llength [$block getInsts]]
repair_design -slew_margin 10 -cap_margin 10

# repair_timing crashed in the global router's net callback (addDirtyNet) on its first move when no buffer had
# been inserted in the session before it, as on a database that an earlier round had already repaired. A buffer
# inserted and taken out again ahead of it avoids that.
if {[llength [$block getInsts]] == $cells_before} {
  set path [lindex [find_timing_paths -path_delay max -group_path_count 1] 0]
  set net [get_nets -of_objects [get_pins [get_full_name [get_property $path endpoint]]]]
  set probe [insert_buffer -buffer_cell sg13g2_buf_1 -net $net -buffer_name eco_probe -net_name eco_probe_net]
  remove_buffers [get_full_name $probe]
}
repair_timing -setup -setup_margin 0 -repair_tns 100

# Shift paths are untimed under the functional case analysis, so their hold is repaired in the shift mode first.
set hold_cell sg13g2_dlygate4sd3_1
foreach mode {shift func} {
  read_mode $mode
  repair_timing -hold -hold_margin 0.05
  # endpoints that hold repair leaves (RSZ-0064) get a delay cell ahead of the load
  set left {}
  foreach end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    set pin [get_property $end endpoint]
    if {![sta::Pin_is_top_level_port $pin]} {
      lappend left [get_full_name $pin]
    }
  }
  foreach pin [lsort -unique $left] {
    insert_buffer -buffer_cell $hold_cell -load_pins [get_pins $pin]
  }
  puts "eco: $mode hold, [llength [lsort -unique $left]] endpoints mended with $hold_cell"
}
read_mode func
repair_design -slew_margin 10 -cap_margin 10

# Repair judges a net by its Steiner tree, so a net whose routed detour alone breaks a slew or capacitance
# limit is left as it was. Each such net gets a strong buffer at its driver.
report_check_types -max_slew -max_capacitance -violators > $work/over_limit.rpt
set file [open $work/over_limit.rpt]
set over_limit [read $file]
close $file
set mend_nets {}
foreach {line name} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $over_limit] {
  set slash [string last / $name]
  if {$slash < 0} {
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL"} {
      lappend mend_nets [$bterm getNet]
    }
    continue
  }
  set inst_name [string range $name 0 [expr {$slash - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  if {$inst ne "NULL"} {
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend mend_nets [$iterm getNet]
    }
  }
}
set micron [$block getDbUnitsPerMicron]
set mended 0
foreach net [lsort -unique $mend_nets] {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || [$net isSpecial] || [$net isDoNotTouch]} {
    puts "eco: [$net getName] over its limit is left, no driver to buffer"
    continue
  }
  lassign [$driver getAvgXY] found x y
  # insert_buffer crashes while naming the buffer unless the names are given
  if {[catch {insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [$net getName]] \
        -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
        -buffer_name eco_drive_$mended -net_name eco_drive_net_$mended} message]} {
    puts "eco: [$net getName] over its limit is left, $message"
    continue
  }
  incr mended
}
puts "eco: $mended nets over a slew or capacitance limit buffered at the driver"
figures estimated func

# memory edge diodes
source $flow_dir/macro_diodes.tcl
macro_diodes

# legalize the new and resized cells alone
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists master_before($name)] && $master_before($name) eq [[$inst getMaster] getName] \
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# memory edge pins still without a diode within reach
source $flow_dir/diode_room.tcl
diode_room master_before
check_placement

set added 0
set resized 0
set names_after {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set names_after $name 1
  if {![info exists master_before($name)]} {
    incr added
  } elseif {$master_before($name) ne [[$inst getMaster] getName]} {
    incr resized
  }
}
set removed 0
foreach name [array names master_before] {
  if {![dict exists $names_after $name]} {
    incr removed
  }
}
puts "eco: $added cells added, $resized resized, $removed removed"

source $flow_dir/decap.tcl

# the wires of every net whose pins changed or moved are routed again
set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {[info exists pins_before($name)] && $pins_before($name) eq [pins_of $net]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted $name
  grt::add_net_to_route $net
}
puts "eco: [llength $rerouted] nets routed again"

if {![info exists ::env(MIN_ROUTING_LAYER)]} {
  set ::env(MIN_ROUTING_LAYER) Metal2
}
if {![info exists ::env(MAX_ROUTING_LAYER)]} {
  set ::env(MAX_ROUTING_LAYER) TopMetal1
}
source $flow_dir/fastroute.tcl
global_route -allow_congestion -verbose

# A pin that has lost its access point (DRT-1231) or a wire that the router can't read (DRT-1010) stops the
# router, also on a net that the repair left alone. Such a net's wire is taken out and the route run again.
proc route {} {
  global block work rerouted
  for {set attempt 0} {$attempt < 4} {incr attempt} {
    set log $work/detailed_route_$attempt.log
    set failed [catch {tee -file $log [list detailed_route -output_drc $work/5_route_eco_drc.rpt -verbose 1]} message]
    if {!$failed} {
      return [drt::detailed_route_num_drvs]
    }
    set nets {}
    set file [open $log]
    set lines [split [read $file] \n]
    close $file
    foreach line $lines {
      if {[regexp {DRT-1010.* on net (\S+)} $line -> name]} {
        lappend nets [$block findNet $name]
        continue
      }
      if {![string match *DRT-1231* $line]} {
        continue
      }
      foreach word [regexp -all -inline {[^\s,;'"()]+} $line] {
        set net [$block findNet $word]
        if {$net eq "NULL"} {
          set iterm [$block findITerm [string map {: /} $word]]
          if {$iterm ne "NULL"} {
            set net [$iterm getNet]
          }
        }
        if {$net ne "NULL" && $net ne "" && ![$net isSpecial]} {
          lappend nets $net
        }
      }
    }
    if {![llength $nets]} {
      error "detailed route stopped: $message"
    }
    foreach net [lsort -unique $nets] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend rerouted [$net getName]
      puts "eco: [$net getName] routed again after the router stopped"
    }
  }
  error "detailed route still stopped after $attempt attempts"
}

set violations [route]
write_db $work/routed.odb

# rerouted nets can break the antenna rule again
set antenna_failed [catch {exec env ECO_ANTENNA=$work/routed.odb ECO_ANTENNA_OUTPUT=$work/antenna.odb \
  openroad -threads $::env(ECO_THREADS) -no_init -no_splash -exit $eco_script >& $work/antenna.log}]
set antennas 0
set file [open $work/antenna.log]
set antenna_log [read $file]
close $file
if {![regexp {eco antennas: (\d+) violations, (\d+) antenna violations} $antenna_log -> antenna_violations antennas]} {
  error "antenna session ended without its figures, see $work/antenna.log"
}
set violations [expr {$violations + $antenna_violations}]

# figures on the routed result, from the database as written
set violations_total [expr {$violations + $antennas}]
if {$violations_total > 0 || $antenna_failed} {
  set written [file rootname $::env(ECO_OUTPUT)]_eco_failed.odb
} else {
  set written $::env(ECO_OUTPUT)
}
file copy -force $work/antenna.odb $written
extract after $written
read_mode func
figures after func
read_mode shift
figures after shift
read_mode bist
figures after bist

puts "eco: [llength [lsort -unique $rerouted]] nets rerouted, $added cells added, $resized resized, $removed removed"
puts "eco: router ends with $violations violations, $antennas antenna violations"
if {$violations_total > 0} {
  puts "eco: FAIL, the route is not clean; the result is kept as $written and ECO_OUTPUT is not written"
  exit 1
}
