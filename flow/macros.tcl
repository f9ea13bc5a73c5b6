set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# macros by role and index
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![regexp {g_(spectrum|work|table)\\?\[(\d+)\\?\]} [$inst getName] -> role index]} {
    error "macro [$inst getName] has no place in the floorplan"
  }
  set macro($role,$index) $inst
  set width($role) [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set height($role) [expr {[[$inst getMaster] getHeight] / double($dbu)}]
}
set lanes [llength [array names macro table,*]]
if {[llength [array names macro spectrum,*]] != 4 || [llength [array names macro work,*]] != 4 || $lanes ni {2 4}} {
  error "expected four spectrum banks, four work banks and two or four tables"
}

# outer rows, R0 in the north with pins south and MX in the south with pins north
# With four lanes table k stands above spectrum bank k. With two the outer rows hold three macros each, T0, T1
# and S0 in the north and S1 to S3 in the south, because four banks in one row would set the core width.
if {$lanes == 4} {
  set north_row [list $macro(table,0) $macro(table,1) $macro(table,2) $macro(table,3)]
  set south_row [list $macro(spectrum,0) $macro(spectrum,1) $macro(spectrum,2) $macro(spectrum,3)]
} else {
  set north_row [list $macro(table,0) $macro(table,1) $macro(spectrum,0)]
  set south_row [list $macro(spectrum,1) $macro(spectrum,2) $macro(spectrum,3)]
}

# edges against the global route's tiles
# Where a macro edge cuts a tile of the global route (15 Metal2 pitches, 7.2 um) with less than 2 um of the
# tile outside the macro, the router's vias for that tile fall inside the macro: the first routes left over 400
# shorts along such edges of the south rows. A row of macros moves away from the core edge by whole cell rows
# until both its edges leave 2 um.
set tile 7.2
proc clear_of_tiles {bottom top tile} {
  set below [expr {fmod($bottom, $tile)}]
  set above [expr {fmod($top, $tile)}]
  set below_free [expr {$below < 0.01 ? $tile : $below}]
  set above_free [expr {$above < 0.01 ? $tile : $tile - $above}]
  return [expr {$below_free >= 2.0 && $above_free >= 2.0}]
}
proc tile_clear_y {y tall step tile} {
  for {set moves 0} {$moves <= 6} {incr moves} {
    if {[clear_of_tiles $y [expr {$y + $tall}] $tile]} {
      return $y
    }
    set y [expr {$y + $step}]
  }
  error "no row within six of y = $y leaves both macro edges 2 um clear of the route tiles"
}

# The strips along the north and south edges hold thirteen rows, so twelve stay free of the macro halo.
# The channels take fifteen, since the outer rows' buses run along them to the middle gap. The south one
# takes seventeen: 200 to 225 nets cross each of its sections against about 220 horizontal tracks in
# fifteen rows, and the global routes overflowed at its ends (runs grt-16 and route-5).
set strip [expr {13 * $row_height}]
set channel [expr {15 * $row_height}]
set south_channel [expr {17 * $row_height}]
set north_top [expr {$core_uy - $strip}]
set south_bottom [expr {$core_ly + $strip}]
set north_bottom $north_top
set south_top $south_bottom
foreach row {north_row south_row} orient {R0 MX} {
  set widths 0.0
  foreach inst [set $row] {
    set widths [expr {$widths + ceil([[$inst getMaster] getWidth] / double($dbu) / $site_width) * $site_width}]
  }
  # two sites of slack, since place_macro may set a macro up to 0.42 um right of its location
  set gap [expr {floor(($core_ux - $core_lx - $widths - 2 * $site_width) / ([llength [set $row]] - 1) / $site_width) * $site_width}]
  if {$gap < 0} {
    error "the core is narrower than the macros of one outer row"
  }
  set x $core_lx
  foreach inst [set $row] {
    set span [expr {ceil([[$inst getMaster] getWidth] / double($dbu) / $site_width) * $site_width}]
    set tall [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    if {$orient eq "R0"} {
      set y [expr {$core_ly + floor(($north_top - $tall - $core_ly) / $row_height) * $row_height}]
      set y [tile_clear_y $y $tall -$row_height $tile]
      set north_bottom [expr {min($north_bottom, $y)}]
    } else {
      set y [tile_clear_y $south_bottom $tall $row_height $tile]
      set south_top [expr {max($south_top, $y + $tall)}]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    set x [expr {$x + $span + $gap}]
  }
}

# work rows, on the row grid, each a channel away from its outer row
set north_work_y [expr {$core_ly + floor(($north_bottom - $channel - $height(work) - $core_ly) / $row_height) * $row_height}]
set south_work_y [expr {$core_ly + ceil(($south_top + $south_channel - $core_ly) / $row_height) * $row_height}]
set north_work_y [tile_clear_y $north_work_y $height(work) -$row_height $tile]
set south_work_y [tile_clear_y $south_work_y $height(work) $row_height $tile]
if {$south_work_y + $height(work) >= $north_work_y} {
  error "the core is too short for four macro rows and a band"
}

# inner rows, flush with the side edges, the middle gap left for the clock trunk and the register port
set east_x [expr {$core_lx + floor(($core_ux - $width(work) - $core_lx) / $site_width) * $site_width}]
place_macro -macro_name [$macro(work,0) getName] -location [list $core_lx $north_work_y] -orientation R0
place_macro -macro_name [$macro(work,1) getName] -location [list $east_x $north_work_y] -orientation R0
place_macro -macro_name [$macro(work,2) getName] -location [list $core_lx $south_work_y] -orientation MX
place_macro -macro_name [$macro(work,3) getName] -location [list $east_x $south_work_y] -orientation MX

foreach name [array names macro] {
  $macro($name) setPlacementStatus LOCKED
}
