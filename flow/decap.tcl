# decap in every row gap of one decap cell or more, ahead of detailed routing
# Decap placed after routing can break Metal1 spacing, so it goes in here and plain fill takes the rest later.
set block [ord::get_db_block]
set db [ord::get_db]
set wide [$db findMaster sg13g2_decap_8]
set narrow [$db findMaster sg13g2_decap_4]
set wide_width [$wide getWidth]
set narrow_width [$narrow getWidth]

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list $row [$box yMin] [$box xMin] [$box xMax] [$box yMax]]
  set occupied([$box yMin]) {}
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  if {[info exists occupied([$box yMin])]} {
    lappend occupied([$box yMin]) [list [$box xMin] [$box xMax]]
  }
}

# placement blockages hold no cells, so they count as occupied
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach entry $rows {
    lassign $entry row y row_start row_end top
    if {$y < [$box yMax] && $top > [$box yMin]} {
      lappend occupied($y) [list [$box xMin] [$box xMax]]
    }
  }
}

set count 0
foreach entry $rows {
  lassign $entry row y row_start row_end top
  set site_width [[$row getSite] getWidth]
  set spans [lsort -integer -index 0 $occupied($y)]
  lappend spans [list $row_end $row_end]
  set x $row_start
  foreach span $spans {
    lassign $span start end
    if {$end < $row_start || $start > $row_end} {
      continue
    }
    set start [expr {min($start, $row_end)}]
    set x [expr {$row_start + int(ceil(($x - $row_start) / double($site_width))) * $site_width}]
    while {$start - $x >= $narrow_width} {
      set master [expr {$start - $x >= $wide_width ? $wide : $narrow}]
      set inst [odb::dbInst_create $block $master decap_$count]
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set x [expr {$x + [$master getWidth]}]
      incr count
    }
    set x [expr {max($x, $end)}]
  }
}
source [file join [file dirname [info script]] connect_supplies.tcl]
puts "decap cells: $count"
