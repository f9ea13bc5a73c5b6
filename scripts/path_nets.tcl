# Worst setup paths of a routed database, net by net, against the same nets under an earlier estimate.
# Environment: DB (routed database), SPEF (its extraction at one corner), LIBS (Liberty files of that corner),
# SDC (mode constraints), ESTIMATE_DB (placed or globally routed database), ESTIMATE (placement or
# global_routing), LAYER_RC (per-layer figures sourced before the estimate), PATHS (endpoints, default 20).
foreach name {DB SPEF LIBS SDC ESTIMATE_DB ESTIMATE LAYER_RC} {
  if {![info exists ::env($name)]} {
    error "path_nets: $name is not set"
  }
}
foreach file [concat $::env(DB) $::env(SPEF) $::env(LIBS) $::env(SDC) $::env(ESTIMATE_DB) $::env(LAYER_RC)] {
  if {![file readable $file]} {
    error "path_nets: $file not found"
  }
}
set paths [expr {[info exists ::env(PATHS)] ? $::env(PATHS) : 20}]
set script [file normalize [info script]]

# The estimate pass runs in a session of its own, started by the routed pass with PATH_PINS set.
set estimate_pass [info exists ::env(PATH_PINS)]
read_db [expr {$estimate_pass ? $::env(ESTIMATE_DB) : $::env(DB)}]
foreach lib $::env(LIBS) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {$estimate_pass} {
  source $::env(LAYER_RC)
  estimate_parasitics -$::env(ESTIMATE)
} else {
  read_spef $::env(SPEF)
}

# one line per net on a path: delay from the driver's input to the load's input, load, slews, length by layer
set scene [sta::cmd_scene]
set tech [ord::get_db_tech]
proc net_row {path_end} {
  global scene tech
  set rows {}
  set points [get_property $path_end points]
  set start [expr {[[get_property [lindex $points 0] pin] is_driver] ? 0 : 1}]
  set from [get_property [lindex $points $start] arrival]
  if {$start == 0} {
    set from 0.0
  }
  for {set index $start} {$index < [llength $points] - 1} {incr index 2} {
    set driver [get_property [lindex $points $index] pin]
    set load [get_property [lindex $points [expr {$index + 1}]] pin]
    set arrival [get_property [lindex $points [expr {$index + 1}]] arrival]
    set net [get_nets -of_objects $driver]
    set db_net [sta::sta_to_db_net $net]
    if {$::estimate_pass && $::env(ESTIMATE) eq "global_routing"} {
      set lengths [grt::route_layer_lengths $db_net]
    } elseif {[$db_net getWire] ne "NULL"} {
      set lengths [drt::route_layer_lengths [$db_net getWire]]
    } else {
      set lengths {}
    }
    set by_layer {}
    set layer_index 0
    foreach layer [$tech getLayers] {
      if {[$layer getRoutingLevel] > 1 && [lindex $lengths $layer_index] ne "" && [lindex $lengths $layer_index] > 0} {
        lappend by_layer [$layer getName]=[format %.0f [ord::dbu_to_microns [lindex $lengths $layer_index]]]
      }
      incr layer_index
    }
    if {$by_layer eq "" && $::estimate_pass} {
      lappend by_layer steiner=[format %.0f [expr {[$net wire_capacitance $scene max] / [est::wire_signal_capacitance $scene] * 1e6}]]
    }
    set cell port
    if {![$driver is_top_level_port]} {
      set cell [get_property [get_cells -of_objects $driver] ref_name]
    }
    lappend rows [list [get_full_name $net] [get_full_name $driver] $cell \
      [format %.3f [expr {$arrival - $from}]] [format %.4f [expr {[$net capacitance $scene max] * 1e12}]] \
      [format %.4f [expr {[$net wire_capacitance $scene max] * 1e12}]] [format %.3f [get_property $driver slew_max]] \
      [format %.3f [get_property $load slew_max]] [join $by_layer " "]]
    set from $arrival
  }
  return $rows
}

if {$estimate_pass} {
  set file [open $::env(PATH_PINS)]
  set out [open $::env(PATH_ROWS) w]
  while {[gets $file line] >= 0} {
    set endpoint [lindex $line 0]
    set through {}
    set missing {}
    foreach pin [lrange $line 1 end] {
      if {[llength [get_pins -quiet $pin]]} {
        lappend through -through [get_pins $pin]
      } else {
        lappend missing $pin
      }
    }
    set path_end [find_timing_paths -path_delay max -to [get_pins $endpoint] {*}$through]
    if {$path_end eq ""} {
      set path_end [find_timing_paths -path_delay max -to [get_pins $endpoint]]
      lappend missing "(no path through the routed pins)"
    }
    puts $out [list $endpoint [get_property $path_end slack] $missing [net_row $path_end]]
  }
  close $out
  exit
}

# worst endpoints of every path group, then the estimate of the same paths
set path_ends [lrange [lsort -real -index 0 [lmap path_end [find_timing_paths -path_delay max -group_path_count $paths \
  -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 1e30] {list [get_property $path_end slack] $path_end}]] 0 [expr {$paths - 1}]]
set work [file join [pwd] path_nets.[pid]]
file mkdir $work
set file [open $work/pins w]
foreach entry $path_ends {
  set pins {}
  foreach point [get_property [lindex $entry 1] points] {
    lappend pins [get_full_name [get_property $point pin]]
  }
  puts $file [concat [lindex $pins end] [lrange $pins 0 end-1]]
}
close $file
exec env PATH_PINS=$work/pins PATH_ROWS=$work/rows openroad -no_init -no_splash -exit $script >& $work/estimate.log
set file [open $work/rows]
set estimates [split [string trim [read $file]] \n]
close $file

set columns "%-28s %-9s %-16s %7s %7s %7s %7s %7s | %7s %7s %7s %7s  %s"
foreach entry $path_ends estimate $estimates {
  lassign $estimate endpoint estimate_slack missing estimate_rows
  puts [format "\n%s slack %.3f, estimate %.3f" $endpoint [get_property [lindex $entry 1] slack] $estimate_slack]
  if {$missing ne ""} {
    puts "not in the estimate database: [join $missing {, }]"
  }
  puts [format $columns net driver cell delay cap wire slew load "delay" cap slew load "routed um" "estimate um"]
  set seen {}
  foreach row $estimate_rows {
    set earlier([lindex $row 0]) $row
  }
  foreach row [net_row [lindex $entry 1]] {
    lassign $row net driver cell delay cap wire slew load_slew lengths
    if {[info exists earlier($net)]} {
      lassign $earlier($net) - - estimate_cell estimate_delay estimate_cap - estimate_slew estimate_load estimate_lengths
      if {$estimate_cell ne $cell} {
        set estimate_lengths "was $estimate_cell, $estimate_lengths"
      }
      lappend seen $net
    } else {
      lassign {- - - - "not on the estimated path"} estimate_delay estimate_cap estimate_slew estimate_load estimate_lengths
    }
    puts [format $columns $net $driver $cell $delay $cap $wire $slew $load_slew $estimate_delay $estimate_cap $estimate_slew \
      $estimate_load "$lengths | $estimate_lengths"]
  }
  foreach row $estimate_rows {
    if {[lindex $row 0] ni $seen} {
      lassign $row net driver cell delay cap - slew load_slew lengths
      puts [format $columns $net $driver $cell - - - - - $delay $cap $slew $load_slew "estimate only, $lengths"]
    }
  }
  array unset earlier
}
file delete -force $work
