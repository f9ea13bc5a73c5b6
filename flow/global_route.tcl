# Metal2 and Metal3 carry most pin access, so they keep more room than the upper layers.
# Over the macros only Metal5 and TopMetal1 are free, and the read buses of the outer rows cross the inner
# rows there or run along them to the middle gap. A TopMetal1 gcell holds about three tracks, which any
# adjustment rounds down to two, so both layers keep all their tracks.
# Metal3 keeps 70% of its tracks. At 60% the south channel's ends at the middle gap (x = 700 and 1,080 um)
# overflowed on Metal5 by one track in one placement of the smaller tree (grt-20) and took 45 extra iterations
# to clear, while at 70% the same placement routed without overflow (grt-21).
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5-TopMetal1 0.0

# routing blockages over the memories
# The memories' own obstructions leave gaps on Metal2 to Metal4, and the router threaded wires through them
# into the Metal4 supply bars along the work banks' far edge: 423 of the 591 violations after ten router
# iterations. Metal2 to Metal4 are blocked over every macro but a 2 um strip along its pin edge, where the
# signal pins reach 0.26 um in.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set pin_strip [expr {2 * [$block getDbUnitsPerMicron]}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set bottom [$box yMin]
  set top [$box yMax]
  if {[$inst getOrient] eq "MX"} {
    set top [expr {$top - $pin_strip}]
  } else {
    set bottom [expr {$bottom + $pin_strip}]
  }
  foreach layer {Metal2 Metal3 Metal4} {
    odb::dbObstruction_create $block [$tech findLayer $layer] [$box xMin] $bottom [$box xMax] $top
  }
}

# diodes that the repairs since placement took away from their pins
source [file join [file dirname [info script]] macro_diodes.tcl]
macro_diodes reuse
source [file join [file dirname [info script]] connect_supplies.tcl]
