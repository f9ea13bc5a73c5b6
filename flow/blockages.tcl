set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [$core xMin]
set core_ux [$core xMax]
set core_my [expr {([$core yMin] + [$core yMax]) / 2}]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# pin channels
# The channels between the outer and inner rows hold the capture registers and the pin escapes, so they are
# held near 30% density. The detailed placer takes a partial blockage as a full one, so the cap is built from
# hard blockages that cover 28 um of every 40, leaving columns of 12 um for cells.
foreach inst $macros {
  set box [$inst getBBox]
  set name [[$inst getMaster] getName]
  set north [expr {[$box yMin] > $core_my}]
  set edge [expr {$north ? [$box yMin] : [$box yMax]}]
  if {$name eq "RM_IHPSG13_2P_256x32_c2_bm_bist"} {
    set inner_edge($north) [expr {$north ? [$box yMax] : [$box yMin]}]
  } elseif {![info exists outer_edge($north)]} {
    set outer_edge($north) $edge
  } else {
    set outer_edge($north) [expr {$north ? min($outer_edge($north), $edge) : max($outer_edge($north), $edge)}]
  }
}
foreach north {0 1} {
  set y1 [expr {min($inner_edge($north), $outer_edge($north)) / double($dbu)}]
  set y2 [expr {max($inner_edge($north), $outer_edge($north)) / double($dbu)}]
  for {set x [expr {$core_lx / double($dbu)}]} {$x < $core_ux / double($dbu)} {set x [expr {$x + 40.0}]} {
    create_blockage -region [list $x $y1 [expr {min($x + 28.0, $core_ux / double($dbu))}] $y2]
  }
}

# narrow gaps between macros of one row
# A gap under 60 um between two macros only collects cells that can't be routed out, so it is blocked.
set narrow [expr {60 * $dbu}]
foreach left $macros {
  set a [$left getBBox]
  foreach right $macros {
    set b [$right getBBox]
    set gap [expr {[$b xMin] - [$a xMax]}]
    if {$gap <= 0 || $gap >= $narrow || [$a yMin] >= [$b yMax] || [$b yMin] >= [$a yMax]} {
      continue
    }
    set y1 [expr {max([$a yMin], [$b yMin]) / double($dbu)}]
    set y2 [expr {min([$a yMax], [$b yMax]) / double($dbu)}]
    create_blockage -region [list [expr {[$a xMax] / double($dbu)}] $y1 [expr {[$b xMin] / double($dbu)}] $y2]
  }
}
