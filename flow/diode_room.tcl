# room for memory edge diodes in the ECO
# With fill and decap out, the rows in front of the work banks are full of logic, so the nearest free site that
# macro_diodes finds for a new diode can lie well beyond 25 um of its pin. After the ECO's legalization,
# diode_room gives each guarded pin that still has no diode within reach one in a row at or beside it, at the
# cell boundary where the diode's distance from the pin plus the cells' movement is least. The cells between
# that boundary and the row's nearest gap move by at most the diode's width (three sites). Memories, and cells
# other than diodes that are not PLACED, stay where they are. Diodes added in the round that guard no pin are
# then taken out. Needs macro_diodes.tcl.

# the cells of each row segment, as {x0 x1 inst movable} sorted by x0, in ::room_cells(K); ::room_rows lists
# {K y x0 x1 site orient}
proc diode_room_rows {block height} {
  array unset ::room_cells
  set ::room_rows {}
  set key 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend ::room_rows [list $key [$box yMin] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
    set ::room_cells($key) {}
    incr key
  }
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set master [$inst getMaster]
    set box [$inst getBBox]
    set status [$inst getPlacementStatus]
    set movable [expr {![$master isBlock] && [$box getDY] == $height
      && ($status eq "PLACED" || ($status eq "FIRM" && [$master getName] eq "sg13g2_antennanp"))}]
    foreach entry $::room_rows {
      lassign $entry key y x0 x1
      if {[$master isBlock] ? ($y + $height <= [$box yMin] || $y >= [$box yMax]) : $y != [$box yMin]} {
        continue
      }
      if {[$box xMax] <= $x0 || [$box xMin] >= $x1} {
        continue
      }
      lappend ::room_cells($key) [list [$box xMin] [$box xMax] $inst $movable]
    }
  }
  foreach key [array names ::room_cells] {
    set ::room_cells($key) [lsort -integer -index 0 $::room_cells($key)]
  }
}

# the moves that free [at, at + width) in segment key, pushing the cells at or right of at to the right (or
# those at or left of at + width to the left), as {total {index new_x0 ...}}, or "" where a fixed cell or the
# segment's end comes first
proc diode_room_push {key at width direction limit} {
  set cells $::room_cells($key)
  lassign [lindex $::room_rows $key] - - start end
  set moves {}
  set total 0
  if {$direction eq "right"} {
    set need [expr {$at + $width}]
    set index 0
    foreach cell $cells {
      lassign $cell x0 x1 inst movable
      if {$x1 <= $at} {
        incr index
        continue
      }
      if {$x0 < $at} {
        return ""
      }
      if {$x0 >= $need} {
        break
      }
      if {!$movable || [llength $moves] >= 2 * $limit} {
        return ""
      }
      lappend moves $index $need
      incr total [expr {$need - $x0}]
      set need [expr {$need + $x1 - $x0}]
      incr index
    }
    if {$need > $end} {
      return ""
    }
  } else {
    set need $at
    for {set index [expr {[llength $cells] - 1}]} {$index >= 0} {incr index -1} {
      lassign [lindex $cells $index] x0 x1 inst movable
      if {$x0 >= $at + $width} {
        continue
      }
      if {$x1 > $at + $width} {
        return ""
      }
      if {$x1 <= $need} {
        break
      }
      if {!$movable || [llength $moves] >= 2 * $limit} {
        return ""
      }
      set new [expr {$need - ($x1 - $x0)}]
      lappend moves $index $new
      incr total [expr {$x1 - $need}]
      set need $new
    }
    if {$need < $start} {
      return ""
    }
  }
  return [list $total $moves]
}

# cost of a um of cell movement against a um of the diode's distance from its pin
set ::diode_room_weight 1.0

proc diode_room {before_name} {
  upvar #0 $before_name before
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set diode [$db findMaster sg13g2_antennanp]
  set width [$diode getWidth]
  set height [$diode getHeight]
  set reach [expr {round($::macro_diode_reach * $dbu)}]
  set window [expr {10 * $dbu}]
  set rows_near [expr {16 * $dbu}]
  diode_room_rows $block $height

  set pins [macro_diode_pins $block]
  set added 0
  set moved [dict create]
  set farthest 0
  set index 0
  # a move can take a guarded pin out of its diode's reach, so the pins are gone over until none is left
  for {set pass 0} {$pass < 4} {incr pass} {
    set added_before $added
    foreach pin $pins {
      set net [$pin getNet]
      set box [$pin getBBox]
      set guarded 0
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq "sg13g2_antennanp" && [box_gap [$inst getBBox] $box] <= $reach} {
          set guarded 1
          break
        }
      }
      if {$guarded} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set best ""
      foreach entry $::room_rows {
        lassign $entry key row_y start end site orient
        if {abs($row_y + $height / 2 - $y) > $rows_near || $end <= $x - $window || $start >= $x + $window} {
          continue
        }
        # candidate boundaries: the cell edges within the window, on the row's sites
        set bounds {}
        foreach cell $::room_cells($key) {
          lassign $cell x0 x1
          foreach edge [list $x0 $x1] {
            if {abs($edge - $x) <= $window && ($edge - $start) % $site == 0} {
              lappend bounds $edge
            }
          }
        }
        foreach edge [lsort -integer -unique $bounds] {
          foreach {direction at} [list right $edge left [expr {$edge - $width}]] {
            if {$at < $start || $at + $width > $end} {
              continue
            }
            set push [diode_room_push $key $at $width $direction 200]
            if {$push eq ""} {
              continue
            }
            set dx [expr {max(0, max($at, [$box xMin]) - min($at + $width, [$box xMax]))}]
            set dy [expr {max(0, max($row_y, [$box yMin]) - min($row_y + $height, [$box yMax]))}]
            set gap [expr {$dx + $dy}]
            if {$gap > $reach} {
              continue
            }
            set cost [expr {$gap + [lindex $push 0] * $::diode_room_weight}]
            if {$best eq "" || $cost < [lindex $best 0]} {
              set best [list $cost $key $at $row_y $orient $push $gap]
            }
          }
        }
      }
      if {$best eq ""} {
        puts "diode room: no room within [expr {$reach / $dbu}] um of [[$pin getInst] getName]/[[$pin getMTerm] getName]"
        continue
      }
      lassign $best cost key at row_y orient push gap
      set cells $::room_cells($key)
      foreach {cell_index new_x0} [lindex $push 1] {
        lassign [lindex $cells $cell_index] x0 x1 inst movable
        set status [$inst getPlacementStatus]
        $inst setPlacementStatus PLACED
        $inst setLocation $new_x0 [[$inst getBBox] yMin]
        $inst setPlacementStatus $status
        if {[[$inst getBBox] xMin] != $new_x0} {
          error "diode room: [$inst getName] did not move to its new place"
        }
        lset cells $cell_index [list $new_x0 [expr {$new_x0 + $x1 - $x0}] $inst $movable]
        dict set moved [$inst getName] 1
      }
      while {[$block findInst macro_diode_$index] ne "NULL"} {
        incr index
      }
      set inst [odb::dbInst_create $block $diode macro_diode_$index]
      $inst setOrient $orient
      $inst setLocation $at $row_y
      $inst setPlacementStatus PLACED
      [$inst findITerm A] connect $net
      lappend cells [list $at [expr {$at + $width}] $inst 1]
      set ::room_cells($key) [lsort -integer -index 0 $cells]
      set farthest [expr {max($farthest, $gap)}]
      incr added
    }
    if {$added == $added_before} {
      break
    }
  }

  # diodes new in this round that guard nothing
  set guarding [dict create]
  foreach pin $pins {
    set box [$pin getBBox]
    foreach iterm [[$pin getNet] getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq "sg13g2_antennanp" && [box_gap [$inst getBBox] $box] <= $reach} {
        dict set guarding [$inst getName] 1
      }
    }
  }
  set dropped 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp" && ![info exists before($name)]
        && ![dict exists $guarding $name]} {
      odb::dbInst_destroy $inst
      incr dropped
    }
  }
  puts [format "diode room: %d diodes added beside pins without one, farthest %.1f um, %d cells moved, %d unused new diodes taken out" \
    $added [expr {double($farthest) / $dbu}] [dict size $moved] $dropped]
  return $added
}
