# late clock leaves, sized up on the routed design's extraction
# The memory clock lead check allows each core register 0.3 ns from the core registers' mean at slow. The first
# detailed route of grt-12 left the metric unit's result[55] to result[63] on one sg13g2_buf_4 leaf 0.289 ns
# after the mean, 0.04 ns after any other register. A buffer that clocks core registers more than 0.25 ns after
# the mean is sized up one step here, in each ECO round, so that its wire's delay shrinks.
set late_limit 0.25
set next_size {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
set arrivals {}
set latest [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL" || [string match spare_* [$inst getName]]} {
    continue
  }
  set pin [get_pins [$inst getName]/CLK]
  if {"clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
    continue
  }
  set time [get_property $pin arrival_max_rise]
  if {$time eq ""} {
    continue
  }
  lappend arrivals $time
  set driver ""
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getName]
    }
  }
  if {$driver ne "" && (![dict exists $latest $driver] || [dict get $latest $driver] < $time)} {
    dict set latest $driver $time
  }
}
if {[llength $arrivals] == 0} {
  error "late leaves: no core register with a clock arrival"
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set sized 0
dict for {name time} $latest {
  if {$time - $mean <= $late_limit} {
    continue
  }
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  if {![dict exists $next_size $master]} {
    puts [format "eco: late leaf %s (%s) %.3f ns after the mean of %.3f ns is left, no larger size" $name $master \
      [expr {$time - $mean}] $mean]
    continue
  }
  $inst swapMaster [[ord::get_db] findMaster [dict get $next_size $master]]
  incr sized
  puts [format "eco: late leaf %s %s to %s, its registers %.3f ns after the mean of %.3f ns" $name $master \
    [dict get $next_size $master] [expr {$time - $mean}] $mean]
}
puts "eco: $sized late clock leaves sized up"
