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
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc free_point {x y core keepouts} {
  set margin 20000
  if {$x < [$core xMin] + $margin || $x > [$core xMax] - $margin || $y < [$core yMin] + $margin || $y > [$core yMax] - $margin} {
    return 0
  }
  foreach box $keepouts {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      return 0
    }
  }
  return 1
}

# grid of spare groups
# A grid of 9 by 6 points at under 190 um puts every core point within 134 um of a grid point. A point that
# falls on a macro or a blockage moves to the nearest free place, found on square rings 2 um apart.
set columns 9
set rows 6
set pitch_x [expr {([$core xMax] - [$core xMin]) / double($columns)}]
set pitch_y [expr {([$core yMax] - [$core yMin]) / double($rows)}]
set step [expr {2 * $dbu}]
set points {}
for {set i 0} {$i < $columns} {incr i} {
  for {set j 0} {$j < $rows} {incr j} {
    set x0 [expr {int([$core xMin] + ($i + 0.5) * $pitch_x)}]
    set y0 [expr {int([$core yMin] + ($j + 0.5) * $pitch_y)}]
    set found {}
    for {set ring 0} {$ring < 200 && $found eq {}} {incr ring} {
      set best {}
      for {set a -$ring} {$a <= $ring} {incr a} {
        foreach {dx dy} [list $a -$ring $a $ring -$ring $a $ring $a] {
          set x [expr {$x0 + $dx * $step}]
          set y [expr {$y0 + $dy * $step}]
          if {[free_point $x $y $core $keepouts]} {
            set distance [expr {hypot($dx, $dy)}]
            if {$best eq {} || $distance < [lindex $best 0]} {
              set best [list $distance $x $y]
            }
          }
        }
      }
      if {$best ne {}} {
        set found [lrange $best 1 2]
      }
    }
    if {$found eq {}} {
      error "no free place for the spare group near ([expr {$x0 / $dbu}], [expr {$y0 / $dbu}]) um"
    }
    lappend points $found
  }
}

# A moved point can leave a corner beside a macro uncovered, so a group is added at the free place nearest
# to the farthest core point until every point on a 10 um grid is within 135 um of a group. The margin
# allows for legalization.
proc farthest_point {points core dbu} {
  set worst {0 0 0}
  for {set x [$core xMin]} {$x <= [$core xMax]} {incr x [expr {10 * $dbu}]} {
    for {set y [$core yMin]} {$y <= [$core yMax]} {incr y [expr {10 * $dbu}]} {
      set nearest 1e12
      foreach point $points {
        set distance [expr {hypot($x - [lindex $point 0], $y - [lindex $point 1])}]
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
for {set extra 0} {$extra < 20} {incr extra} {
  lassign [farthest_point $points $core $dbu] distance x0 y0
  if {$distance <= 135 * $dbu} {
    break
  }
  set found {}
  for {set ring 0} {$ring < 200 && $found eq {}} {incr ring} {
    for {set a -$ring} {$a <= $ring && $found eq {}} {incr a} {
      foreach {dx dy} [list $a -$ring $a $ring -$ring $a $ring $a] {
        set x [expr {$x0 + $dx * $step}]
        set y [expr {$y0 + $dy * $step}]
        if {$found eq {} && [free_point $x $y $core $keepouts]} {
          set found [list $x $y]
        }
      }
    }
  }
  if {$found eq {}} {
    error "no free place for a spare group near ([expr {$x0 / $dbu}], [expr {$y0 / $dbu}]) um"
  }
  lappend points $found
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
set index 0
foreach point $points {
  lassign $point x y
  set prefix spare_$index
  foreach {level master pin} {low sg13g2_tielo L_LO high sg13g2_tiehi L_HI} {
    set tie [odb::dbInst_create $block [$db findMaster $master] ${prefix}_tie_$level]
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    set net($level) [odb::dbNet_create $block ${prefix}_$level]
    [$tie findITerm $pin] connect $net($level)
    $tie setDoNotTouch 1
  }
  foreach {role master pins} $group {
    set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$role]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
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
