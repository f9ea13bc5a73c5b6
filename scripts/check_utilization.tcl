# usage: CHECK_DESIGN=FILE.odb openroad -no_init -exit scripts/check_utilization.tcl

if {![info exists ::env(CHECK_DESIGN)] || ![file exists $::env(CHECK_DESIGN)]} {
  puts "FAIL  utilization: no design to check (set CHECK_DESIGN to an .odb)"
  exit 1
}
read_db $::env(CHECK_DESIGN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# standard cells as placed, fill and decap excluded, over the core less the macros
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match sg13g2_fill_* [$master getName]] && ![string match sg13g2_decap_* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]

# The specification plans the outline at 56% of the core less the macros, so that is the most allowed.
set verdict [expr {$utilization <= 56.0 ? "PASS" : "FAIL"}]
puts [format "%s  utilization %.2f%% (%d cells, %.0f um2 over %.0f um2 of core less macros), at most 56%% planned" \
  $verdict $utilization $cells $cell_area [expr {$core_area - $macro_area}]]
exit [expr {$verdict ne "PASS"}]
