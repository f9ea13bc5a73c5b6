# usage: CHECK_DESIGN=FILE.odb openroad -no_init -exit scripts/check_decap.tcl

if {![info exists ::env(CHECK_DESIGN)] || ![file exists $::env(CHECK_DESIGN)]} {
  puts "FAIL  decap: no design to check (set CHECK_DESIGN to an .odb)"
  exit 1
}
read_db $::env(CHECK_DESIGN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set smallest [[[ord::get_db] findMaster sg13g2_decap_4] getWidth]

# rows, and what occupies them: every cell but plain fill, and the macros
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
  set occupied([$box yMin]) {}
}
set decaps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match sg13g2_fill_* [$master getName]]} {
    continue
  }
  if {[string match sg13g2_decap_* [$master getName]]} {
    incr decaps
  }
  set box [$inst getBBox]
  if {[$master isBlock]} {
    foreach entry $rows {
      lassign $entry y1 y2
      if {[$box yMin] < $y2 && [$box yMax] > $y1} {
        lappend occupied($y1) [list [$box xMin] [$box xMax]]
      }
    }
  } elseif {[info exists occupied([$box yMin])]} {
    lappend occupied([$box yMin]) [list [$box xMin] [$box xMax]]
  }
}

# gaps of one decap cell or more
set gaps 0
set examples {}
foreach entry $rows {
  lassign $entry y1 y2 row_start row_end
  set x $row_start
  foreach span [concat [lsort -integer -index 0 $occupied($y1)] [list [list $row_end $row_end]]] {
    lassign $span start end
    set start [expr {min(max($start, $row_start), $row_end)}]
    if {$start - $x >= $smallest} {
      incr gaps
      if {[llength $examples] < 5} {
        lappend examples [format "%.2f um at (%.2f, %.2f)" [expr {($start - $x) / double($dbu)}] [expr {$x / double($dbu)}] [expr {$y1 / double($dbu)}]]
      }
    }
    set x [expr {max($x, min($end, $row_end))}]
  }
}
set verdict [expr {$gaps == 0 && $decaps > 0 ? "PASS" : "FAIL"}]
puts [format "%s  decap: %d row gaps of %.2f um or more without decap, %d decap cells %s" \
  $verdict $gaps [expr {$smallest / double($dbu)}] $decaps [join $examples {; }]]
exit [expr {$verdict ne "PASS"}]
