# decap in every row gap of one decap cell or more, ahead of detailed routing
# Decap placed after routing can break Metal1 spacing, so it goes in here and plain fill takes the rest later.
set block [ord::get_db_block]
set db [ord::get_db]
set wide [$db findMaster sg13g2_decap_8]
set narrow [$db findMaster sg13g2_decap_4]
set wide_width [$wide getWidth]
set narrow_width [$narrow getWidth]
set fillers [list [$db findMaster sg13g2_fill_2] [$db findMaster sg13g2_fill_1]]

# placement blockages
# They have kept logic out of the pin channels and the gaps between macros up to the global route. They go,
# so that decap fills the rows under them too, since the placement check takes a cell under a blockage as
# one outside the rows. Their boxes stay in a property of the block.
set boxes {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbBlockage_destroy $blockage
}
if {[llength $boxes] > 0} {
  set property [odb::dbStringProperty_find $block placement_blockages]
  if {$property eq "NULL"} {
    odb::dbStringProperty_create $block placement_blockages $boxes
  } else {
    $property setValue $boxes
  }
}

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

# New cells take the first free name, since decap can be added again beside antenna diodes.
set count 0
set filled 0
set index 0
set fill_index 0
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
    set gap_start $x
    while {$start - $x >= $narrow_width} {
      set master [expr {$start - $x >= $wide_width ? $wide : $narrow}]
      while {[$block findInst decap_$index] ne "NULL"} {
        incr index
      }
      set inst [odb::dbInst_create $block $master decap_$index]
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set x [expr {$x + [$master getWidth]}]
      incr count
    }
    # the rest of a gap that took decap gets plain fill at once, because the filler skips the rows that
    # were under a blockage
    if {$x > $gap_start} {
      foreach master $fillers {
        while {$start - $x >= [$master getWidth]} {
          while {[$block findInst decap_fill_$fill_index] ne "NULL"} {
            incr fill_index
          }
          set inst [odb::dbInst_create $block $master decap_fill_$fill_index]
          $inst setOrient [$row getOrient]
          $inst setLocation $x $y
          $inst setPlacementStatus PLACED
          set x [expr {$x + [$master getWidth]}]
          incr filled
        }
      }
    }
    set x [expr {max($x, $end)}]
  }
}
source [file join [file dirname [info script]] connect_supplies.tcl]
puts "decap cells: $count, fill cells after them: $filled"
