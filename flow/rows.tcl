# a 2 um halo keeps cell metal1 clear of the macros' obstructions
# Above and below a macro the halo is 2.5 um. The tables' wells reach their top edge, and a flipped row
# 2.18 um above them put its NWell 1.79 um from theirs, against the 1.8 um of rule NW.b1 (301 places
# along the north row of route-trial-2). Beside a macro it is 2.3 um, because the cells' NWell reaches
# 0.24 um past a row's end and with 2.0 um the rows west of W1 and W3 ended 1.76 um from their wells
# (37 places in route-trial-2).
cut_rows -halo_width_x 2.3 -halo_width_y 2.5

# row pieces of one site
# A row piece narrower than two sites between a row end and a hard blockage takes a lone sg13g2_fill_1,
# whose pSD tie strip of 0.22 um2 breaks pSD.k (0.25 um2), so such a piece is blocked too.
set block [ord::get_db_block]
set narrow [expr {2 * [[[lindex [$block getRows] 0] getSite] getWidth]}]
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  foreach row [$block getRows] {
    set span [$row getBBox]
    if {[$span yMin] >= [$box yMax] || [$span yMax] <= [$box yMin]} {
      continue
    }
    set left [expr {[$box xMin] - [$span xMin]}]
    set right [expr {[$span xMax] - [$box xMax]}]
    if {$left > 0 && $left < $narrow} {
      odb::dbBlockage_create $block [$span xMin] [$span yMin] [$box xMin] [$span yMax]
    }
    if {$right > 0 && $right < $narrow} {
      odb::dbBlockage_create $block [$box xMax] [$span yMin] [$span xMax] [$span yMax]
    }
  }
}
