set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# read data loads at the memory pins
# A memory output may drive 64 fF. Every cell that a read data pin drives is set at that pin, just off the
# macro's pin edge, so that the net stays short whatever the global placer did with it.
set moved 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set pins_up [expr {[$inst getOrient] eq "MX"}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    set pin_x [lindex [$iterm getAvgXY] 1]
    foreach load [$net getITerms] {
      set cell [$load getInst]
      if {$cell eq $inst || [[$cell getMaster] isBlock] || [$cell isFixed]} {
        continue
      }
      set height [[$cell getMaster] getHeight]
      if {$pins_up} {
        set y [expr {[$box yMax] + $row_height}]
      } else {
        set y [expr {[$box yMin] - $row_height - $height}]
      }
      $cell setLocation [expr {$pin_x - [[$cell getMaster] getWidth] / 2}] $y
      incr moved
    }
  }
}
puts "capture: $moved memory output loads set at their pins"
