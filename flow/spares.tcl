set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# places where no cell may stand: macros with their halo, and placement blockages
set halo [expr {4 * $dbu}]
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
# The capped channels are built of blockage columns 28 um wide with 12 um between them. Where no other place
# lies within 60 um, a group stands in a channel all the same, because the band and the strips are too far
# from parts of the channels. Other blockages always keep groups out.
set column_width [expr {28 * $dbu}]
set channel_columns {}
set channels {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] - [$box xMin] <= $column_width} {
    lappend channel_columns $blockage
    lappend channels [list [expr {[$box xMin] - 12 * $dbu}] [$box yMin] [expr {[$box xMax] + 12 * $dbu}] [$box yMax]]
  } else {
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# a group stands in one row, about 40 um long and centred on its point
proc free_point {x y core keepouts} {
  set half 20000
  set margin 20000
  if {$x - $half < [$core xMin] + $margin || $x + $half > [$core xMax] - $margin || $y < [$core yMin] + $margin || $y > [$core yMax] - $margin} {
    return 0
  }
  foreach box $keepouts {
    lassign $box x1 y1 x2 y2
    if {$x + $half >= $x1 && $x - $half <= $x2 && $y >= $y1 && $y <= $y2} {
      return 0
    }
  }
  return 1
}

# nearest free place on square rings 2 um apart, outside the channels within 60 um if possible
proc nearest_free {x0 y0 core keepouts channels dbu} {
  set step [expr {2 * $dbu}]
  foreach {rings avoid} [list 30 [concat $keepouts $channels] 200 $keepouts] {
    for {set ring 0} {$ring < $rings} {incr ring} {
      set best {}
      for {set a -$ring} {$a <= $ring} {incr a} {
        foreach {dx dy} [list $a -$ring $a $ring -$ring $a $ring $a] {
          set x [expr {$x0 + $dx * $step}]
          set y [expr {$y0 + $dy * $step}]
          set distance [expr {hypot($dx, $dy)}]
          if {($best eq {} || $distance < [lindex $best 0]) && [free_point $x $y $core $avoid]} {
            set best [list $distance $x $y]
          }
        }
      }
      if {$best ne {}} {
        return [lrange $best 1 2]
      }
    }
  }
  error "no free place for a spare group near ([expr {$x0 / $dbu}], [expr {$y0 / $dbu}]) um"
}

# grid of spare groups
# A grid of 9 by 5 points, about 193 by 231 um apart, and points that fall on a macro or a blockage move to
# the nearest free place. A grid of 10 by 7 needed 109 groups with the additions below, 2.04% of release
# 1.1's cell area (route-14) against the 2% allowed, and 9 by 5 needs 101 by a model of this step on the
# same placement, because most groups are added beside the macros either way.
set columns 9
set rows 5
set pitch_x [expr {([$core xMax] - [$core xMin]) / double($columns)}]
set pitch_y [expr {([$core yMax] - [$core yMin]) / double($rows)}]
set points {}
for {set i 0} {$i < $columns} {incr i} {
  for {set j 0} {$j < $rows} {incr j} {
    set x0 [expr {int([$core xMin] + ($i + 0.5) * $pitch_x)}]
    set y0 [expr {int([$core yMin] + ($j + 0.5) * $pitch_y)}]
    lappend points [nearest_free $x0 $y0 $core $keepouts $channels $dbu]
  }
}

# A moved point can leave a corner beside a macro uncovered, so a group is added at the free place nearest
# to the farthest core point until every point on a 10 um grid is within 140 um of a group's farthest
# cell, taken as 18 um beside and 15 um above or below its point. The margin of 10 um allows for
# legalization.
proc farthest_point {points core dbu} {
  set reach_x [expr {18 * $dbu}]
  set reach_y [expr {15 * $dbu}]
  set worst {0 0 0}
  for {set x [$core xMin]} {$x <= [$core xMax]} {incr x [expr {10 * $dbu}]} {
    for {set y [$core yMin]} {$y <= [$core yMax]} {incr y [expr {10 * $dbu}]} {
      set nearest 1e12
      foreach point $points {
        set distance [expr {hypot(abs($x - [lindex $point 0]) + $reach_x, abs($y - [lindex $point 1]) + $reach_y)}]
        if {$distance < $nearest} {
          set nearest $distance
        }
      }
      if {$nearest > [lindex $worst 0]} {
        set worst [list $nearest $x $y]
      }
    }
  }
  return $worst
}
for {set extra 0} {$extra < 80} {incr extra} {
  lassign [farthest_point $points $core $dbu] distance x0 y0
  if {$distance <= 140 * $dbu} {
    break
  }
  lappend points [nearest_free $x0 $y0 $core $keepouts $channels $dbu]
}

# Each group is a scan flop, a mux, a NAND, a NOR and two inverters. One tie-low and one tie-high cell hold
# their inputs, seven pins each to stay within the fanout limit of 8, and every cell but the flop is kept
# from optimization. The flop stays free because the tree builder stops on a flop marked dont_touch.
set group {
  flop       sg13g2_sdfrbpq_1 {D low SCD low SCE low CLK low RESET_B high}
  mux        sg13g2_mux2_1    {A0 low A1 low S low}
  nand       sg13g2_nand2_1   {A high B high}
  nor        sg13g2_nor2_1    {A high B high}
  inverter_a sg13g2_inv_1   {A high}
  inverter_b sg13g2_inv_1   {A high}
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Groups stand FIRM on legal sites in the orientation of their row, so that legalization at a density of
# 0.82 cannot scatter them: in route-7 it spread six groups over 100 to 140 um and left a point over W1
# 165 um from the nearest complete group.
set ::spare_sites {}
proc spare_overlaps {x y width} {
  foreach site $::spare_sites {
    lassign $site x1 y1 x2
    if {$y1 == $y && $x < $x2 && $x + $width > $x1} {
      return 1
    }
  }
  return 0
}
proc place_spare {block core site_width inst x y} {
  set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  foreach shift {0 1 -1 2 -2 3 -3} {
    set row_y [expr {$y + $shift * $height}]
    if {[spare_overlaps $x $row_y $width] || [spare_blocked $x $row_y [expr {$x + $width}] [expr {$row_y + $height}]]} {
      continue
    }
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box yMin] == $row_y && [$box xMin] <= $x && [$box xMax] >= $x + $width} {
        lappend ::spare_sites [list $x $row_y [expr {$x + $width}]]
        $inst setOrient [$row getOrient]
        $inst setLocation $x $row_y
        $inst setPlacementStatus FIRM
        return
      }
    }
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts "spare cell [$inst getName] at ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) um has no free row site within three rows and is left to legalization"
}
proc spare_blocked {x1 y1 x2 y2} {
  foreach box $::spare_hard {
    lassign $box bx1 by1 bx2 by2
    if {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1} {
      return 1
    }
  }
  return 0
}
set ::spare_hard {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend ::spare_hard [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::spare_hard [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set index 0
foreach point $points {
  lassign $point x y
  set y [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]

  # In a channel the group stands one cell a row in the gap nearest to its point, and the column left of
  # the gap is cut back by 6 um so that the flop fits. Elsewhere it stands in one row.
  set column ""
  set offset 1e12
  foreach blockage $channel_columns {
    set box [$blockage getBBox]
    if {[$box yMin] <= $y && [$box yMax] >= $y && abs([$box xMax] + 3 * $dbu - $x) < $offset} {
      set column $blockage
      set offset [expr {abs([$box xMax] + 3 * $dbu - $x)}]
    }
  }
  if {$offset > 20 * $dbu} {
    set column ""
  }
  set slots {}
  if {$column ne ""} {
    set box [$column getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    odb::dbBlockage_destroy $column
    set channel_columns [lsearch -all -inline -not -exact $channel_columns $column]
    set ::spare_hard [lsearch -all -inline -not -exact $::spare_hard [list $x1 $y1 $x2 $y2]]
    set x2 [expr {$x2 - 6 * $dbu}]
    lappend channel_columns [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
    lappend ::spare_hard [list $x1 $y1 $x2 $y2]
    set gap_x [expr {[$core xMin] + (($x2 - [$core xMin] + $site_width - 1) / $site_width) * $site_width}]
    set row_y [expr {min(max($y - 4 * $row_height, $y1 + $row_height), $y2 - 9 * $row_height)}]
    set row_y [expr {[$core yMin] + (($row_y - [$core yMin]) / $row_height) * $row_height}]
    for {set slot 0} {$slot < 8} {incr slot} {
      lappend slots [list $gap_x [expr {$row_y + $slot * $row_height}]]
    }
  } else {
    set left [expr {$x - 18 * $dbu}]
    set tie_width [[$db findMaster sg13g2_tielo] getWidth]
    lappend slots [list $left [expr {$y + $row_height}]] [list [expr {$left + $tie_width + $site_width}] [expr {$y + $row_height}]]
    foreach {role master pins} $group {
      lappend slots [list $left $y]
      set left [expr {$left + [[$db findMaster $master] getWidth]}]
    }
  }

  set prefix spare_$index
  foreach {level master pin} {low sg13g2_tielo L_LO high sg13g2_tiehi L_HI} {
    set tie [odb::dbInst_create $block [$db findMaster $master] ${prefix}_tie_$level]
    place_spare $block $core $site_width $tie {*}[lindex $slots 0]
    set slots [lrange $slots 1 end]
    set net($level) [odb::dbNet_create $block ${prefix}_$level]
    [$tie findITerm $pin] connect $net($level)
    $tie setDoNotTouch 1
  }
  foreach {role master pins} $group {
    set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$role]
    place_spare $block $core $site_width $inst {*}[lindex $slots 0]
    set slots [lrange $slots 1 end]
    foreach {pin level} $pins {
      [$inst findITerm $pin] connect $net($level)
    }
    if {$role ne "flop"} {
      $inst setDoNotTouch 1
    }
  }
  $net(low) setDoNotTouch 1
  $net(high) setDoNotTouch 1
  incr index
}
puts "spare groups: $index"
