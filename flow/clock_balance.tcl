# gated branches against the core registers' mean
# The tree builder balances each clock gate's branch with a chain of delay buffers ahead of the gate, judged on
# its own estimate of the branch. After the steps above, the branches of lane 0, the phase generators and the
# input unit, which share one chain, came 0.27, 0.22 and 0.09 ns after the core registers' mean at the slow
# corner once routed (route-16), and single registers of lane 0 up to 0.46 ns, against the 0.3 ns that the
# clock lead target allows. A delay buffer of such a chain is removed while the registers behind it arrive
# later than the mean by more than half its own delay.
set block [ord::get_db_block]

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# latest rising clock arrival at a pin, in ns
proc clock_arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [get_property $pin arrival_max_rise]
}

# core registers behind a clock net, down through buffers and clock gates
proc registers_behind {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master findMTerm SCD] ne "NULL" && ![string match spare_* [$inst getName]]} {
      lappend found $iterm
    } elseif {[$master findMTerm X] ne "NULL" || [$master findMTerm GCLK] ne "NULL"} {
      set next [output_net $inst]
      if {$next ne "NULL"} {
        lappend found {*}[registers_behind $next]
      }
    }
  }
  return $found
}

proc mean_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [clock_arrival $iterm]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

set core_registers [registers_behind [$block findNet clk]]
set removed_delays 0
for {set pass 0} {$pass < 20} {incr pass} {
  estimate_parasitics -placement
  set mean [mean_arrival $core_registers]
  set worst ""
  set worst_excess 0.0
  foreach inst [$block getInsts] {
    if {![string match delaybuf_* [$inst getName]]} {
      continue
    }
    set behind [registers_behind [output_net $inst]]
    if {[llength $behind] == 0} {
      continue
    }
    set delay [expr {[clock_arrival [$inst findITerm X]] - [clock_arrival [$inst findITerm A]]}]
    set excess [expr {[mean_arrival $behind] - $mean}]
    if {$excess > $delay / 2 && $excess > $worst_excess} {
      set worst $inst
      set worst_excess $excess
      set worst_count [llength $behind]
    }
  }
  if {$worst eq ""} {
    break
  }
  puts [format "clock balance: %s removed, %d registers behind it %.3f ns after the mean of %.3f ns (slow)" \
    [$worst getName] $worst_count $worst_excess $mean]
  set input [[$worst findITerm A] getNet]
  set output [output_net $worst]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $worst} {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $worst
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
  incr removed_delays
}
puts "clock balance: $removed_delays delay buffers removed"
