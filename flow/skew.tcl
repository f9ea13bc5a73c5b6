# useful skew at the launching register
# A register that launches a failing path from a leaf of the clock tree takes its clock from the net ahead of
# the leaf buffer instead, which gains that buffer's delay. A register that launches from a port path, sits
# behind a clock gate as the leaf's driver, or would lose setup at its own inputs keeps its leaf. Hold paths
# out of a moved register are repaired with the rest.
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

# driver of a leaf: a plain buffer whose loads are registers and balancing loads only
proc leaf_buffer {net} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[$iterm getInst] findITerm SCD] eq "NULL" && ![dummy_load [$iterm getInst]]} {
      return ""
    }
  }
  if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    return ""
  }
  return $driver
}

set skew_margin 0.3
set skew_moves 0
set skew_tried {}
# A search frees the paths of the search before it, so the failing paths are read out first.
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
  if {$leaf_buffer eq ""} {
    continue
  }
  set parent_net [[$leaf_buffer findITerm A] getNet]
  if {[port_register $cell]} {
    continue
  }

  $clock_pin disconnect
  $clock_pin connect $parent_net
  set after [endpoint_slack $endpoint]
  set own [worst_input_slack $cell]
  if {$after > $before && $own > $skew_margin} {
    incr skew_moves
    puts [format "eco: skew, %s clocked ahead of %s, %.3f to %.3f ns at %s, %.3f ns left at its inputs" \
      $name [$leaf_buffer getName] $before $after [get_full_name $endpoint] $own]
  } else {
    $clock_pin disconnect
    $clock_pin connect $leaf_net
    puts [format "eco: skew, %s kept on %s (%.3f to %.3f ns, %.3f ns at its inputs)" \
      $name [$leaf_buffer getName] $before $after $own]
  }
}
puts "eco: skew, $skew_moves registers clocked ahead of their leaf buffer"

# useful skew at the capturing register
# A register that still captures a failing path, or one within 0.05 ns of failing, gets its own buffer between
# its leaf and its clock pin, when the paths that it launches and the hold at its inputs can give up that delay.
# The buffer's delay is estimated closely, while a launching register's move is estimated about 0.15 ns
# optimistic (the slower clock edge ahead of the leaf buffer adds clock-to-output), so only this move works
# above zero.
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

set skew_hold_margin 0.1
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
  if {$after > $before && $out > $skew_margin && $hold > $skew_hold_margin} {
    incr skew_delays
    puts [format "eco: skew, %s clocked through %s, %.3f to %.3f ns, %.3f ns left on its outputs, %.3f ns hold" \
      [get_full_name $cell] [get_full_name $buffer] $before $after $out $hold]
  } else {
    set buffer_inst [sta::sta_to_db_inst $buffer]
    set buffer_net [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $leaf_net
    odb::dbInst_destroy $buffer_inst
    odb::dbNet_destroy $buffer_net
    puts [format "eco: skew, %s keeps its clock (%.3f to %.3f ns, %.3f ns on its outputs, %.3f ns hold)" \
      [get_full_name $cell] $before $after $out $hold]
  }
}
puts "eco: skew, $skew_delays registers clocked through a buffer of their own"
