set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc place_near {inst x y} {
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# mean arrival of the rising clock edge; the slowest corner loaded gives the latest
proc mean_latency {pins} {
  sta::worst_slack_cmd max
  set sum 0.0
  set count 0
  foreach pin $pins {
    set vertex [lindex [[sta::get_pin_error pin $pin] vertices] 0]
    set latest ""
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set arrival [[$paths next] arrival]
      if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
      }
    }
    $paths finish
    if {$latest ne ""} {
      set sum [expr {$sum + $latest}]
      incr count
    }
  }
  if {$count == 0} {
    error "no clock arrival at [llength $pins] pins"
  }
  return [expr {$sum / $count * 1e9}]
}

# memory branch: a root buffer at the clock pin, one buffer for each half of the die and one beside each
# memory's clock pins
set clock_net [$block findNet clk]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [$pin_box xMin]
set core [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set root [odb::dbInst_create $block [$db findMaster sg13g2_buf_16] macro_clock_root]
place_near $root $pin_x [expr {[$core yMax] - 20 * $dbu}]
[$root findITerm A] connect $clock_net
set root_net [odb::dbNet_create $block macro_clock]
[$root findITerm X] connect $root_net

foreach entry $::macro_clock_pins {
  lassign $entry name pin
  lappend memory_pins($name) $pin
}
foreach name [array names memory_pins] {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set sum_x 0
  foreach pin $memory_pins($name) {
    set pin_box [[$inst findITerm $pin] getBBox]
    incr sum_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  }
  set x [expr {$sum_x / [llength $memory_pins($name)]}]
  set y [expr {[$inst getOrient] eq "MX" ? [$box yMax] + 6 * $dbu : [$box yMin] - 6 * $dbu}]
  set side [expr {$x < $middle ? "west" : "east"}]
  lappend side_members($side) [list $name $x $y]
}
set side_pins {}
foreach side {west east} {
  set sum_x 0
  set sum_y 0
  foreach member $side_members($side) {
    incr sum_x [lindex $member 1]
    incr sum_y [lindex $member 2]
  }
  set count [llength $side_members($side)]
  set half [odb::dbInst_create $block [$db findMaster sg13g2_buf_16] macro_clock_${side}_buffer]
  place_near $half [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  [$half findITerm A] connect $root_net
  set half_net [odb::dbNet_create $block macro_clock_$side]
  [$half findITerm X] connect $half_net
  foreach member $side_members($side) {
    lassign $member name x y
    regsub -all {[^A-Za-z0-9]+} $name _ tag
    set leaf [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] macro_clock_[string trim $tag _]_buffer]
    place_near $leaf $x $y
    [$leaf findITerm A] connect $half_net
    set leaf_net [odb::dbNet_create $block macro_clock_[string trim $tag _]]
    [$leaf findITerm X] connect $leaf_net
    foreach pin $memory_pins($name) {
      [[$block findInst $name] findITerm $pin] connect $leaf_net
      lappend side_pins [get_pins $name/$pin]
    }
  }
}
puts "memory clock branch: [llength $side_pins] pins on [llength [array names memory_pins]] memories"

# lead of the memories over the registers at the slow corner
# The branch is shorter than the register tree, and the gap is set by delay cells at the
# root of whichever side arrives too early: the memory branch when the lead is too long, the register tree
# when it is too short.
set register_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL" && ![string match spare* [$inst getName]]} {
    lappend register_pins [get_pins [$inst getName]/CLK]
  }
}
set pin_y [expr {[$core yMax] - 30 * $dbu}]

# Placement parasitics misread the tree. Set to 0.925 ns here, route-16 led by 0.888 ns at slow and 0.328 ns at
# fast once routed and extracted, so the fast lead is about 0.37 of the slow one, and the 0.36 ns that the fast
# corner needs takes about 1.0 ns at slow. The branch is set to 1.14 ns here, within 0.05 ns, which should put
# the routed lead near 1.1 ns at slow and 0.4 ns at fast.
set target 1.14
set tolerance 0.05

proc insert_delay {block master name moved clock_net x y} {
  set delay [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  place_near $delay $x $y
  set delayed_net [odb::dbNet_create $block ${name}_out]
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $delayed_net
  }
  [$delay findITerm A] connect $clock_net
  [$delay findITerm X] connect $delayed_net
  return $delay
}

proc remove_delay {delay clock_net} {
  set delayed_net [[$delay findITerm X] getNet]
  set moved {}
  foreach iterm [$delayed_net getITerms] {
    if {[$iterm getInst] ne $delay} {
      lappend moved $iterm
    }
  }
  odb::dbInst_destroy $delay
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $clock_net
  }
  odb::dbNet_destroy $delayed_net
}

# The registers' tree only gets a delay cell when the branch alone leads by too little. Otherwise cells go
# on the memory branch, largest first, and a cell that overshoots is taken out again for a smaller one.
estimate_parasitics -placement
set lead [expr {[mean_latency $register_pins] - [mean_latency $side_pins]}]
puts [format "memory clock lead %.3f ns before delay cells (slow)" $lead]
if {$lead < $target - $tolerance} {
  set moved {}
  foreach iterm [$clock_net getITerms] {
    if {[$iterm getInst] ne $root && [$iterm isInputSignal]} {
      lappend moved $iterm
    }
  }
  insert_delay $block sg13g2_buf_16 register_clock_delay $moved $clock_net $pin_x $pin_y
  estimate_parasitics -placement
  set lead [expr {[mean_latency $register_pins] - [mean_latency $side_pins]}]
  puts [format "memory clock lead %.3f ns with a buffer at the root of the register tree (slow)" $lead]
}
set round 0
foreach master {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} {
  while {$lead > $target + $tolerance && $round < 12} {
    set delay [insert_delay $block $master macro_clock_delay_$round [list [$root findITerm A]] $clock_net $pin_x $pin_y]
    estimate_parasitics -placement
    set trial [expr {[mean_latency $register_pins] - [mean_latency $side_pins]}]
    incr round
    if {$trial < $target - $tolerance} {
      puts [format "memory clock lead %.3f ns with %s, too short (slow)" $trial $master]
      remove_delay $delay $clock_net
      break
    }
    set root $delay
    set lead $trial
    puts [format "memory clock lead %.3f ns with %s added to the memory branch (slow)" $lead $master]
  }
}
estimate_parasitics -placement
puts [format "memory clock lead %.3f ns (slow)" [expr {[mean_latency $register_pins] - [mean_latency $side_pins]}]]
