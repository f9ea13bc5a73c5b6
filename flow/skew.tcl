# useful skew at the launching register
# A register that launches a failing path takes its clock from an earlier leaf of the same clock root, driven
# within reach of it, so the new branch is short and its slew stays at the leaf's. Hanging it on the net ahead
# of its own leaf buffer looked better on estimated wires but ended at 226 ps of clock slew at typical (route-11),
# because that net runs up to 400 um from its driver with 0.22 ns of routed slew at slow, so that move is made
# only where the routed slew ahead of the leaf buffer is within the limit below.
# A register that launches from a port path or would lose setup at its own inputs or hold at its outputs keeps
# its leaf.
proc worst_input_slack {cell} {
  set pins [get_pins -of_objects $cell -filter "direction == input"]
  set worst 1e9
  foreach pin $pins {
    set worst [expr {min($worst, [endpoint_slack $pin])}]
  }
  return $worst
}

proc endpoint_slack {pin} {
  set path [lindex [find_timing_paths -path_delay max -to $pin -group_path_count 1] 0]
  return [expr {$path eq "" ? 1e9 : [get_property $path slack]}]
}

# Scan stitches are left out, since a delay cell on a scan input costs no functional setup.
proc worst_output_hold {cell} {
  foreach path [find_timing_paths -path_delay min -from $cell -group_path_count 50 -endpoint_path_count 1] {
    if {![string match */SCD [get_full_name [get_property $path endpoint]]]} {
      return [get_property $path slack]
    }
  }
  return 1e9
}

proc port_register {cell} {
  set inputs [get_pins -of_objects $cell -filter "direction == input"]
  if {[llength [find_timing_paths -path_delay max -from [all_inputs] -to $inputs -group_path_count 1]]} {
    return 1
  }
  return [llength [find_timing_paths -path_delay max -from $cell -to [all_outputs] -group_path_count 1]]
}

# balancing loads that the tree builder left on a leaf drive nothing
proc dummy_load {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# driver of a leaf: a plain buffer whose loads are registers and balancing loads only
proc leaf_buffer {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [[$iterm getInst] findITerm SCD] eq "NULL" && ![dummy_load [$iterm getInst]]} {
      return ""
    }
  }
  set driver [net_driver $net]
  if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    return ""
  }
  return $driver
}

# the clock gate or port at the top of a buffer chain
proc clock_root {buffer} {
  while {[string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
    set net [[$buffer findITerm A] getNet]
    set driver [net_driver $net]
    if {$driver eq ""} {
      return [$net getName]
    }
    set buffer $driver
  }
  return [$buffer getName]
}

proc pin_of {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc distance {inst_a inst_b} {
  lassign [$inst_a getLocation] xa ya
  lassign [$inst_b getLocation] xb yb
  return [expr {abs($xa - $xb) + abs($ya - $yb)}]
}

set skew_margin 0.3
set skew_hold_margin 0.1
set skew_slew_limit 0.1
set skew_reach [expr {60 * [$block getDbUnitsPerMicron]}]
set skew_choices 3

# leaves of every register clock, with their root and the clock arrival at their buffer
set leaves {}
set seen {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || [dict exists $seen [[$clock_pin getNet] getName]]} {
    continue
  }
  set net [$clock_pin getNet]
  dict set seen [$net getName] 1
  set driver [leaf_buffer $net]
  if {$driver ne ""} {
    set arrival [get_property [pin_of [$driver findITerm X]] arrival_max_rise]
    lappend leaves [list $net $driver [clock_root $driver] $arrival]
  }
}
puts "eco: skew, [llength $leaves] leaves of register clocks"

# A search frees the paths of the search before it, so the failing paths are read out first.
set skew_moves 0
set skew_tried {}
set failing {}
foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 200 -endpoint_path_count 1] {
  lappend failing [list [get_property $path startpoint] [get_property $path endpoint] [get_property $path slack]]
}
foreach entry $failing {
  lassign $entry start endpoint before
  if {[sta::Pin_is_top_level_port $start]} {
    continue
  }
  set cell [get_cells -of_objects $start]
  set register [sta::sta_to_db_inst $cell]
  set name [$register getName]
  if {[dict exists $skew_tried $name]} {
    continue
  }
  dict set skew_tried $name 1
  set clock_pin [$register findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  set leaf_net [$clock_pin getNet]
  set leaf_buffer [leaf_buffer $leaf_net]
  if {$leaf_buffer eq "" || [port_register $cell]} {
    continue
  }

  # earlier leaves in reach, earliest first, then the net ahead of the leaf buffer if its routed slew allows
  set root [clock_root $leaf_buffer]
  set own_arrival [get_property [pin_of $clock_pin] arrival_max_rise]
  set earlier {}
  foreach leaf $leaves {
    lassign $leaf net driver leaf_root arrival
    if {$leaf_root eq $root && $net ne $leaf_net && $arrival < $own_arrival - 0.02 \
        && [distance $driver $register] <= $skew_reach} {
      lappend earlier [list $net $arrival]
    }
  }
  set choices {}
  foreach choice [lrange [lsort -real -index 1 $earlier] 0 [expr {$skew_choices - 1}]] {
    lappend choices [lindex $choice 0]
  }
  set parent_net [[$leaf_buffer findITerm A] getNet]
  if {[get_property [pin_of [$leaf_buffer findITerm A]] slew_max] <= $skew_slew_limit} {
    lappend choices $parent_net
  }

  set best ""
  set best_slack $before
  foreach net $choices {
    $clock_pin disconnect
    $clock_pin connect $net
    set after [endpoint_slack $endpoint]
    set own [worst_input_slack $cell]
    set hold [worst_output_hold $cell]
    set slew [get_property [pin_of $clock_pin] slew_max]
    puts [format "eco: skew, %s on %s: %.3f ns at the endpoint, %.3f ns setup at its inputs, %.3f ns hold at its outputs, %.3f ns clock slew" \
      $name [$net getName] $after $own $hold $slew]
    if {$after > $best_slack && $own > $skew_margin && $hold > $skew_hold_margin && $slew <= $skew_slew_limit} {
      set best $net
      set best_slack $after
      set best_figures [list $own $hold $slew]
    }
  }
  $clock_pin disconnect
  if {$best eq ""} {
    $clock_pin connect $leaf_net
    puts [format "eco: skew, %s kept on %s (%.3f ns at %s, %d other clocks tried)" \
      $name [$leaf_net getName] $before [get_full_name $endpoint] [llength $choices]]
    continue
  }
  $clock_pin connect $best
  incr skew_moves
  lassign $best_figures own hold slew
  puts [format "eco: skew, %s clocked from %s instead of %s, %.3f to %.3f ns at %s, %.3f ns setup left at its inputs, %.3f ns hold at its outputs, %.3f ns clock slew" \
    $name [$best getName] [$leaf_net getName] $before $best_slack [get_full_name $endpoint] $own $hold $slew]
}
puts "eco: skew, $skew_moves registers clocked from an earlier net"

# useful skew at the capturing register
# A register that still captures a failing path, or one within 0.05 ns of failing, gets its own buffer between
# its leaf and its clock pin, when the paths that it launches and the hold at its inputs can give up that delay.
proc worst_output_slack {cell} {
  set path [lindex [find_timing_paths -path_delay max -from $cell -group_path_count 1] 0]
  return [expr {$path eq "" ? 1e9 : [get_property $path slack]}]
}

proc worst_input_hold {cell} {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    set path [lindex [find_timing_paths -path_delay min -to $pin -group_path_count 1] 0]
    if {$path ne ""} {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

set skew_target 0.05
set skew_delays 0
set failing {}
foreach path [find_timing_paths -path_delay max -slack_max $skew_target -group_path_count 200 -endpoint_path_count 1] {
  lappend failing [list [get_property $path endpoint] [get_property $path slack]]
}
foreach entry $failing {
  lassign $entry endpoint before
  if {[sta::Pin_is_top_level_port $endpoint]} {
    continue
  }
  set cell [get_cells -of_objects $endpoint]
  set register [sta::sta_to_db_inst $cell]
  set clock_pin [$register findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || [port_register $cell]} {
    continue
  }
  set leaf_net [$clock_pin getNet]
  if {[leaf_buffer $leaf_net] eq ""} {
    continue
  }
  set clock_pin_name [get_full_name $cell]/CLK
  set buffer [insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [get_pins $clock_pin_name] \
    -buffer_name eco_skew_$skew_delays -net_name eco_skew_net_$skew_delays]
  set after [endpoint_slack $endpoint]
  set out [worst_output_slack $cell]
  set hold [worst_input_hold $cell]
  set slew [get_property [get_pins $clock_pin_name] slew_max]
  if {$after > $before && $out > $skew_margin && $hold > $skew_hold_margin && $slew <= $skew_slew_limit} {
    incr skew_delays
    puts [format "eco: skew, %s clocked through %s, %.3f to %.3f ns, %.3f ns left on its outputs, %.3f ns hold, %.3f ns clock slew" \
      [get_full_name $cell] [get_full_name $buffer] $before $after $out $hold $slew]
  } else {
    set buffer_inst [sta::sta_to_db_inst $buffer]
    set buffer_net [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $leaf_net
    odb::dbInst_destroy $buffer_inst
    odb::dbNet_destroy $buffer_net
    puts [format "eco: skew, %s keeps its clock (%.3f to %.3f ns, %.3f ns on its outputs, %.3f ns hold, %.3f ns clock slew)" \
      [get_full_name $cell] $before $after $out $hold $slew]
  }
}
puts "eco: skew, $skew_delays registers clocked through a buffer of their own"
