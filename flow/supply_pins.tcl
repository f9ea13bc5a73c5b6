# supply pins, three a rail on the north edge and three on the south edge, on the TopMetal1 straps nearest
# one sixth, one half and five sixths of the width
set block [ord::get_db_block]
set die [$block getDieArea]
set layer [[ord::get_db_tech] findLayer TopMetal1]
set depth [expr {10 * [$block getDbUnitsPerMicron]}]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT

  # pdngen puts a pin on every strap end at the boundary, and only the taps are kept
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }

  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
        lappend straps [list [$box xMin] [$box xMax]]
      }
    }
  }
  if {[llength $straps] < 3} {
    error "net $name has [llength $straps] TopMetal1 straps from edge to edge, three are needed"
  }
  foreach fraction {0.1667 0.5 0.8333} {
    set target [expr {[$die xMin] + $fraction * [$die dx]}]
    set best [lindex [lsort -real -index 0 [lmap strap $straps {list [expr {abs(([lindex $strap 0] + [lindex $strap 1]) / 2 - $target)}] {*}$strap}]] 0]
    lassign $best distance x1 x2
    foreach {y1 y2} [list [expr {[$die yMax] - $depth}] [$die yMax] [$die yMin] [expr {[$die yMin] + $depth}]] {
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
      $bpin setPlacementStatus FIRM
    }
  }
}
