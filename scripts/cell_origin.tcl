# usage: ORIGIN_STAGES="1_synth.odb ... 6_final.odb" [ORIGIN_POWER=instances.tsv] [ORIGIN_LIST=FILE]
#        openroad -no_init -exit scripts/cell_origin.tcl

proc fail {message} {
  puts "FAIL  cell origin: $message"
  exit 1
}

if {![info exists ::env(ORIGIN_STAGES)] || [llength $::env(ORIGIN_STAGES)] < 2} {
  fail "set ORIGIN_STAGES to two or more stage databases in flow order"
}
foreach path [concat $::env(ORIGIN_STAGES) [array get ::env ORIGIN_POWER]] {
  if {$path ne "ORIGIN_POWER" && ![file exists $path]} {
    fail "no file $path"
  }
}

# origin of a new instance by the stage that added it
# Flow order is 1_synth, 2_1_floorplan (scan_replace, repair_tie_fanout), 3_3_place_gp (scan chains,
# spares, buffer_ports, timing-driven repair_design), 3_4_place_resized, 4_1_cts (tree, post_cts.tcl),
# 5_1_grt, 5_2_route (decap, diodes), 5_3_fillcell, then the ECO rounds.
proc origin {stage name master} {
  if {[string match sg13g2_fill* $master]} { return fill }
  if {[string match sg13g2_decap* $master]} { return decap }
  if {[string match sg13g2_antenna* $master]} { return "antenna diodes" }
  switch -glob -- $stage {
    1_synth* {
      if {[string match sg13g2_tie* $master]} { return "tie cells, synthesis" }
      return synthesis
    }
    2_* {
      if {[string match sg13g2_tie* $master]} { return "tie cells, floorplan" }
    }
    3_3_* {
      switch -glob -- $name {
        spare_* { return spares }
        scan_in_buffer_* - scan_out_buffer_* { return "scan chain port buffers" }
        input* - output* { return buffer_ports }
        place* { return "global placement, repair_design" }
      }
    }
    3_4_* {
      switch -glob -- $name {
        fanout* - wire* - max_cap* - load_slew* { return "placement, repair_design" }
      }
    }
    4_* {
      switch -glob -- $name {
        clkbuf_across_* { return "clock, clkbuf_across" }
        clkbuf_* - delaybuf_* { return "clock tree buffers" }
        clkload* { return "clock load cells" }
        macro_clock_* { return "clock, memory clock buffers" }
        hold* { return "post-tree hold" }
        rebuffer* - split* - wire* - fanout* - gate* { return "post-tree setup" }
      }
    }
    5_1_* {
      switch -glob -- $name {
        fanout* - wire* - max_cap* - load_slew* { return "global route, repair_design" }
        hold* { return "global route, hold" }
        rebuffer* - split* - gate* { return "global route, setup" }
      }
    }
    round_* {
      switch -glob -- $name {
        eco_skew_* { return "$stage, clock moves" }
        hold* { return "$stage, hold" }
        rebuffer* - split* - fanout* - wire* - max_cap* - load_slew* - eco_drive_* { return "$stage, buffers" }
      }
    }
  }
  return ""
}

# class of a master change
proc resize_origin {stage from to} {
  switch -glob -- $stage {
    2_* { if {[string match sg13g2_*df* $from] && [string match sg13g2_sdf* $to]} { return "scan replacement" } }
    3_3_* { return "global placement, resizes" }
    3_4_* { return "placement, resizes" }
    4_* { return "post-tree setup, resizes" }
    5_1_* { return "global route, resizes" }
    round_* { return "$stage, resizes" }
  }
  return ""
}

# first stage and master changes of every instance
set stage_paths $::env(ORIGIN_STAGES)
set stages [lmap path $stage_paths {file rootname [file tail $path]}]
foreach path [lrange $stage_paths 0 end-1] {
  set stage [file rootname [file tail $path]]
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  foreach inst [[[$db getChip] getBlock] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![info exists first($name)]} {
      set first($name) [list $stage $master]
    } elseif {$last($name) ne $master} {
      lappend changes($name) [list $stage $last($name) $master]
    }
    set last($name) $master
  }
  odb::dbDatabase_destroy $db
}

read_db [lindex $stage_paths end]
set final_stage [file rootname [file tail [lindex $stage_paths end]]]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    fail "no master $name in the final database"
  }
  expr {[$master getWidth] * double([$master getHeight]) / $::dbu / $::dbu}
}

# power by instance, watts in the file
set power_given [info exists ::env(ORIGIN_POWER)]
if {$power_given} {
  set file [open $::env(ORIGIN_POWER)]
  gets $file
  while {[gets $file line] >= 0} {
    set fields [split $line \t]
    set power([lindex $fields 0]) [expr {1000.0 * [lindex $fields 5]}]
  }
  close $file
}

# units of the synthesis logic
# Yosys names carry no path, so such a cell takes the unit most common among the cells on its nets, in
# repeated passes from the named cells outwards. Nets of more than 16 pins (clock, reset, scan enable) are
# left out because they would pull everything to one unit.
set split_units {u_datapath}
proc unit_of {name} {
  set parts [split [string map {\\ {}} $name] .]
  if {[llength $parts] < 2} {
    return ""
  }
  if {[lindex $parts 0] in $::split_units && [llength $parts] > 2} {
    return [join [lrange $parts 0 1] .]
  }
  return [lindex $parts 0]
}
set unnamed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set unit($name) [unit_of $name]
  if {$unit($name) eq "" && [info exists first($name)] && [lindex $first($name) 0] eq "1_synth" && ![[$inst getMaster] isBlock]} {
    lappend unnamed $inst
  }
}
for {set pass 0} {$pass < 20} {incr pass} {
  set resolved {}
  foreach inst $unnamed {
    set votes [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 16} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [[$other getInst] getName]
        if {$unit($neighbour) ne ""} {
          dict incr votes $unit($neighbour)
        }
      }
    }
    if {[dict size $votes] > 0} {
      lappend resolved $inst [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    }
  }
  if {[llength $resolved] == 0} {
    break
  }
  set left {}
  foreach {inst found} $resolved {
    set unit([$inst getName]) $found
  }
  foreach inst $unnamed {
    if {$unit([$inst getName]) eq ""} {
      lappend left $inst
    }
  }
  set unnamed $left
}

# classify the final layout
proc add {class stage cells area power} {
  global rows rank stages
  if {![info exists rows($class)]} {
    set rows($class) {0 0.0 0.0}
    set rank($class) [list [lsearch -exact $stages $stage] $class]
    if {$class in {fill decap memories}} {
      set rank($class) [list [llength $stages] $class]
    }
  }
  lassign $rows($class) old_cells old_area old_power
  set rows($class) [list [expr {$old_cells + $cells}] [expr {$old_area + $area}] [expr {$old_power + $power}]]
}
set listing {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set inst_power 0.0
  if {$power_given} {
    if {![info exists power([string map {\\ {}} $name])]} {
      fail "instance $name has no row in $::env(ORIGIN_POWER)"
    }
    set inst_power $power([string map {\\ {}} $name])
  }
  if {[[$inst getMaster] isBlock]} {
    add memories $final_stage 1 0.0 $inst_power
    continue
  }
  set birth [list $final_stage $master]
  if {[info exists first($name)]} {
    set birth $first($name)
  }
  lassign $birth stage created
  set class [origin $stage $name $created]
  if {$class eq ""} {
    fail "instance $name ($created, added at $stage) matches no origin"
  }
  if {$class eq "synthesis"} {
    set owner [expr {$unit($name) eq "" ? "unnamed" : $unit($name)}]
    if {[string match sg13g2_*lgcp* $created]} {
      set class "clock gates"
    } elseif {[[$inst getMaster] isSequential]} {
      set class "registers, $owner"
    } else {
      set class "synthesis, $owner"
    }
  }
  if {$class eq "tie cells, floorplan"} {
    set load_is_macro 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        foreach load [[$iterm getNet] getITerms] {
          if {[[[$load getInst] getMaster] isBlock]} {
            set load_is_macro 1
          }
        }
      }
    }
    append class [expr {$load_is_macro ? ", memories" : ", registers"}]
  }
  add $class $stage 1 [master_area $created] $inst_power
  set resizes {}
  if {![info exists changes($name)]} {
    set changes($name) {}
  }
  foreach change $changes($name) {
    lassign $change at from to
    if {$class in {fill decap}} {
      continue
    }
    set resize_class [resize_origin $at $from $to]
    if {$resize_class eq ""} {
      fail "instance $name changed from $from to $to at $at, which matches no origin"
    }
    add $resize_class $at 1 [expr {[master_area $to] - [master_area $from]}] 0.0
    lappend resizes $at:$from>$to
  }
  lappend listing [list [string map {\\ {}} $name] $class $master [master_area $master] $inst_power [join $resizes ,]]
}

# table
# Resize rows count resized instances and carry the area change only, their power stays with the
# instance's origin.
set total_cells 0
set total_area 0.0
set total_power 0.0
set all_power 0.0
puts [format "%-42s %8s %12s %10s" class cells "area um2" "power mW"]
set order [lmap entry [lsort -index 0 -integer [lsort -index 1 [lmap {class key} [array get rank] {set key}]]] {lindex $entry 1}]
foreach class $order {
  lassign $rows($class) cells area class_power
  set shown_power [expr {$power_given ? [format %.3f $class_power] : "-"}]
  puts [format "%-42s %8d %12.1f %10s" $class $cells $area $shown_power]
  set all_power [expr {$all_power + $class_power}]
  if {$class in {fill decap memories}} {
    continue
  }
  if {![string match "*resizes" $class] && $class ne "scan replacement"} {
    incr total_cells $cells
  }
  set total_area [expr {$total_area + $area}]
  set total_power [expr {$total_power + $class_power}]
}
puts [format "%-42s %8d %12.1f %10s" "standard cells less fill and decap" $total_cells $total_area \
  [expr {$power_given ? [format %.3f $total_power] : "-"}]]
if {$power_given} {
  puts [format "%-42s %8s %12s %10.3f" "all instances" "" "" $all_power]
}

if {[info exists ::env(ORIGIN_LIST)]} {
  set file [open $::env(ORIGIN_LIST) w]
  puts $file "instance\tclass\tmaster\tarea_um2\tpower_mw\tresizes"
  foreach entry $listing {
    puts $file [join $entry \t]
  }
  close $file
}
