# supply connections, the memories' array supply joined to VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# The core grid has no Metal5. A core Metal5 strap that covers a cell rail, or comes within spacing of its
# via stacks, cuts that rail off from TopMetal1, and pdngen then stops with PDN-0179.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# outer macro rows
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set outer {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && ([$box yMin] - [$core yMin] < 100 * $dbu || [$core yMax] - [$box yMax] < 100 * $dbu)} {
    lappend outer [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
  }
}

# TopMetal1 straps
# Each rail is fed only at the pins on its three pin straps, so these are 20 um wide. The straps in the
# gaps between the outer rows' macros are 12 um wide, because the cells there have no memory Metal5 beside
# them and their current reaches the pin straps up and down these straps.
set pitch 75.6
set core_left [expr {[$core xMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
foreach net {VSS VDD} first {18.9 56.7} {
  # the straps that supply_pins.tcl takes for the pins
  set pin_straps {}
  foreach fraction {0.1667 0.5 0.8333} {
    set target [expr {([$die xMin] + $fraction * [$die dx]) / double($dbu)}]
    lappend pin_straps [expr {round(($target - $core_left - $first) / $pitch)}]
  }

  for {set k 0} {$first + $k * $pitch < $core_width} {incr k} {
    set offset [expr {$first + $k * $pitch}]
    set center [expr {$core_left + $offset}]
    set width 6.0
    if {$k in $pin_straps} {
      set width 20.0
    } else {
      set clear 1
      foreach span $outer {
        if {$center + 6.0 > [lindex $span 0] && $center - 6.0 < [lindex $span 1]} {
          set clear 0
        }
      }
      if {$clear} {
        set width 12.0
      }
    }
    add_pdn_stripe -grid core -layer TopMetal1 -nets $net -width $width -pitch $pitch -number_of_straps 1 -offset $offset -extend_to_boundary
  }
}

# A via array as wide as a 20 um strap at every rail walls off Metal2 to Metal5 under the strap, and the
# first full route left 802 supply shorts in those columns. Four columns of cuts carry the rail current.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 4

# memories
# Their supply pins run upright on Metal4, VDD only over the lower 39 um, so Metal5 straps at a 25.2 um pitch
# cross every pin of both nets in either orientation. The halo is 1 um above and below, since with 2 um the
# first cell rail beside the north and south rows falls inside it and gets no vias over the macros' width.
define_pdn_grid -name memories -macro -cells {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} \
  -voltage_domains CORE -halo {2.0 1.0} -grid_over_boundary
add_pdn_stripe -grid memories -layer Metal5 -width 3.0 -pitch 25.2 -offset 4.0
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}
