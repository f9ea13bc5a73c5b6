set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]

# clock port behind a clock pin, through clock gates and buffers
proc clock_source {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# flops by clock domain
set flops(clk) {}
set flops(reg_clk) {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL" || [string match spare* [$inst getName]]} {
    continue
  }
  set domain [clock_source [[$inst findITerm CLK] getNet]]
  if {$domain ni {clk reg_clk}} {
    error "scan flop [$inst getName] is clocked from '$domain', not from clk or reg_clk"
  }
  lassign [$inst getLocation] x y
  lappend flops($domain) [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Chains run from the north edge down one half of their column and back up the other, in bands of 40 um
# taken in alternate directions, so the scan ports at the middle of the north edge stay near both ends.
proc band_order {entries downward} {
  set banded {}
  foreach entry $entries {
    lassign $entry inst x y
    set band [expr {int(floor($y / 40.0))}]
    lappend banded [list $inst $x $y [expr {$downward ? -$band : $band}]]
  }
  set ordered {}
  set bands [lsort -integer -unique [lmap entry $banded {lindex $entry 3}]]
  set flip 0
  foreach band $bands {
    set row [lsearch -all -inline -index 3 -integer $banded $band]
    set row [lsort -real -index 1 {*}[expr {$flip ? "-decreasing" : ""}] $row]
    lappend ordered {*}[lmap entry $row {lindex $entry 0}]
    set flip [expr {!$flip}]
  }
  return $ordered
}

proc column_order {entries} {
  set entries [lsort -real -index 1 $entries]
  set half [expr {[llength $entries] / 2}]
  return [concat [band_order [lrange $entries 0 [expr {$half - 1}]] 1] [band_order [lrange $entries $half end] 0]]
}

# seven chains on clk in columns from west to east, the eighth on reg_clk
set core_flops [lsort -real -index 1 $flops(clk)]
set total [llength $core_flops]
for {set k 0} {$k < 7} {incr k} {
  set first [expr {$k * $total / 7}]
  set last [expr {($k + 1) * $total / 7 - 1}]
  set chain($k) [column_order [lrange $core_flops $first $last]]
}
set chain(7) [column_order $flops(reg_clk)]

# A synchronizer's first stage is followed straight by its second stage, so no chain ends on it and its
# output feeds nothing else. The second stage may have fallen into the next column's chain.
for {set k 0} {$k < 8} {incr k} {
  foreach inst $chain($k) {
    if {![regexp {^(.*)\.stage1\$} [$inst getName] -> prefix]} {
      continue
    }
    set partner ""
    for {set other 0} {$other < 8 && $partner eq ""} {incr other} {
      set second [lsearch -glob [lmap entry $chain($other) {$entry getName}] "$prefix.stage2\$*"]
      if {$second >= 0} {
        set partner [lindex $chain($other) $second]
        set chain($other) [lreplace $chain($other) $second $second]
      }
    }
    if {$partner eq ""} {
      error "synchronizer $prefix has no second stage in any scan chain"
    }
    set names [lmap entry $chain($k) {$entry getName}]
    set position [lsearch -exact $names [$inst getName]]
    set chain($k) [linsert $chain($k) [expr {$position + 1}] $partner]
  }
}

# port buffer near a pin
proc port_buffer {block master name pin_name} {
  set bpin [lindex [[$block findBTerm $pin_name] getBPins] 0]
  set box [$bpin getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 10000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 10000)}]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# stitching
set enable [[$block findBTerm scan_en] getNet]
for {set k 0} {$k < 8} {incr k} {
  set in_net [[$block findBTerm scan_in\[$k\]] getNet]
  set buffer [port_buffer $block $buffer_master scan_in_buffer_$k scan_in\[$k\]]
  [$buffer findITerm A] connect $in_net
  set previous [odb::dbNet_create $block scan_in_buffered_$k]
  [$buffer findITerm X] connect $previous

  foreach inst $chain($k) {
    [$inst findITerm SCD] connect $previous
    [$inst findITerm SCE] connect $enable
    set q [$inst findITerm Q]
    set previous [$q getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$inst getName]_scan_q]
      $q connect $previous
    }
  }

  # the output port loses its tie-off and takes the last flop through a buffer
  set out_net [[$block findBTerm scan_out\[$k\]] getNet]
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    $iterm disconnect
    if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
      set loads 0
      foreach other [$tie getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          set loads [llength [[$other getNet] getITerms]]
        }
      }
      if {$loads <= 1} {
        odb::dbInst_destroy $tie
      }
    }
  }
  set buffer [port_buffer $block $buffer_master scan_out_buffer_$k scan_out\[$k\]]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $out_net
  set last [lindex $chain($k) end]
  puts [format "scan chain %d: %d flops on %s, last %s" $k [llength $chain($k)] [expr {$k < 7 ? "clk" : "reg_clk"}] [$last getName]]
}
