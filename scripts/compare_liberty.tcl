# usage: COMPARE_STEP=arcs|budgets COMPARE_DESIGN=FILE.odb COMPARE_VIEWS=DIR COMPARE_CORNER=slow|typ|fast
#        openroad -no_init -exit scripts/compare_liberty.tcl (from the project root, after scripts/views.tcl)

set step $::env(COMPARE_STEP)
set corner $::env(COMPARE_CORNER)
set views $::env(COMPARE_VIEWS)
source scripts/corner_views.tcl

read_db $::env(COMPARE_DESIGN)
read_corner_libraries $corner
set ::clock_tree_built 1
set result [open $views/compare_${step}_$corner.tsv w]

proc ns {seconds} {
  format %.4f [expr {$seconds * 1e9}]
}

# worst slack of the paths through a port, for each edge of the port's data
proc slacks {side port delay} {
  set found {}
  foreach edge {rise fall} {
    set paths [find_timing_paths -path_delay $delay -${edge}_$side [get_ports $port] -group_path_count 1]
    lappend found [expr {[llength $paths] ? [format %.4f [get_property [lindex $paths 0] slack]] : "none"}]
  }
  return $found
}

proc arrivals {port delay} {
  set found {}
  foreach edge {rise fall} {
    set paths [find_timing_paths -path_delay $delay -${edge}_to [get_ports $port] -group_path_count 1]
    if {![llength $paths]} {
      lappend found none
      continue
    }
    lappend found [format %.4f [get_property [lindex [get_property [lindex $paths 0] points] end] arrival]]
  }
  return $found
}

# early and late arrival of the rising clock at a pin
proc clock_arrival {pin side} {
  set vertex [lindex [[sta::get_pin_error pin $pin] vertices] 0]
  set found ""
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set time [[$paths next] arrival]
    if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} {
      set found $time
    }
  }
  $paths finish
  return $found
}

# count, least early, most late and mean midpoint of a group of clock pins
proc spread {early late} {
  set mean [expr {([tcl::mathop::+ {*}$early] + [tcl::mathop::+ {*}$late]) / (2.0 * [llength $late])}]
  set least [ns [tcl::mathfunc::min {*}$early]]
  return [join [list [llength $late] $least [ns [tcl::mathfunc::max {*}$late]] [ns $mean]] \t]
}

if {$step eq "arcs"} {
  # the view's own constraints, so that both sides see one set of exceptions and no derate or uncertainty
  read_sdc $views/pingtung_af_model.sdc
  set clocks {clk 8.695 reg_clk 40.0}
  set inputs {
    s_axis_tdata[0] clk s_axis_tdata[31] clk s_axis_tvalid clk s_axis_tlast clk m_axis_tready clk
    reg_req reg_clk reg_addr[0] reg_clk reg_wdata[31] reg_clk
  }
  set outputs {
    s_axis_tready clk m_axis_tdata[0] clk m_axis_tdata[31] clk m_axis_tvalid clk reg_ack reg_clk reg_rdata[0] reg_clk
  }

  # the view's second load point, so that its table needs no interpolation
  set library [open $views/pingtung_af_$corner.lib]
  regexp {index_1\("[^,]+,\s*([^,]+),} [read $library] -> load
  close $library

  foreach {port clock} $inputs {
    set_input_delay 0 -clock $clock [get_ports $port]
  }
  foreach {port clock} $outputs {
    set_output_delay 0 -clock $clock [get_ports $port]
    set_load $load [get_ports $port]
  }

  # parasitics after the loads, which OpenSTA times wrongly when they change after read_spef
  read_spef $views/pingtung_af_$corner.spef

  # Setup and hold at a port are the slack taken from the period, and the hold slack negated, with the data
  # launched at the clock's edge at the block's clock pin.
  foreach {port clock} $inputs {
    set period [dict get $clocks $clock]
    lassign [slacks from $port max] rise fall
    puts $result "setup\t$port\t$clock\t[format %.4f [expr {$period - $rise}]]\t[format %.4f [expr {$period - $fall}]]"
    lassign [slacks from $port min] rise fall
    puts $result "hold\t$port\t$clock\t[format %.4f [expr {-$rise}]]\t[format %.4f [expr {-$fall}]]"
  }
  foreach {port clock} $outputs {
    puts $result "output_max\t$port\t$clock\t[join [arrivals $port max] \t]"
    puts $result "output_min\t$port\t$clock\t[join [arrivals $port min] \t]"
  }
  puts $result "load\t-\t-\t$load\t$load"

  # insertion delay of each clock to the registers, and of clk to the memories
  sta::worst_slack_cmd max
  set macro_pins {}
  foreach pin [get_pins -hierarchical */*CLK] {
    if {[string match RM_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend macro_pins [get_full_name $pin]
    }
  }
  foreach {clock period} $clocks {
    set early {}
    set late {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      set cell [get_property [get_cells -of_objects $pin] ref_name]
      set name [get_full_name $pin]
      if {[string match RM_* $cell] || [string match *lgcp* $cell] || [set time [clock_arrival $name max]] eq ""} {
        continue
      }
      lappend late $time
      lappend early [clock_arrival $name min]
    }
    puts $result "latency\t$clock\t[spread $early $late]"
  }
  set early {}
  set late {}
  foreach pin $macro_pins {
    lappend early [clock_arrival $pin min]
    lappend late [clock_arrival $pin max]
  }
  puts $result "macro_latency\tclk\t[spread $early $late]"

} elseif {$step eq "budgets"} {
  # the functional mode as signed off, with its derates, uncertainty and port budgets
  read_sdc $views/pingtung_af_func.sdc
  read_spef $views/pingtung_af_$corner.spef
  set groups {
    west_inputs {from {s_axis_tdata* s_axis_tvalid s_axis_tuser s_axis_tlast}}
    west_output {to s_axis_tready}
    east_outputs {to {m_axis_tdata* m_axis_tvalid m_axis_tlast}}
    east_input {from m_axis_tready}
    register_inputs {from {reg_req reg_we reg_addr* reg_wdata*}}
    register_outputs {to {reg_ack reg_rdata*}}
  }
  foreach {group selection} $groups {
    lassign $selection side ports
    set found {}
    foreach delay {max min} {
      set paths [find_timing_paths -path_delay $delay -$side [get_ports $ports] -group_path_count 1]
      lappend found [expr {[llength $paths] ? [format %.4f [get_property [lindex $paths 0] slack]] : "none"}]
    }
    puts $result "budget\t$group\t[join $found \t]"
  }
  puts $result "budget\tall\t[ns [sta::worst_slack_cmd max]]\t[ns [sta::worst_slack_cmd min]]"
}
close $result
