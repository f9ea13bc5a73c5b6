# room for antenna diodes beside the pins that break the antenna rule
# Decap and fill take every row gap before detailed routing (decap.tcl), so an antenna repair on the routed
# design finds no room near the gates, and its legalization puts each diode at the nearest free site: route-16's
# diodes stood a median 100 um and up to 724 um from the pin that each guards, each joined to it by a new wire
# of that length. Route-17a's antenna round stalled at 269 router violations on such wires over work bank W2.
# antenna_room takes decap and fill out of a window 10 um to each side of each such pin and one row above and
# below, so that the diodes go in beside it; decap.tcl fills what is left before the router runs again.

# the pins that a check_antennas report marks as violated, as instance/pin names
proc antenna_pins {report} {
  set pins {}
  set pin ""
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> name]} {
      set pin $name
    } elseif {[string match *VIOLATED* $line]} {
      if {$pin eq ""} {
        error "antenna report $report: a violation before any pin"
      }
      lappend pins $pin
    }
  }
  close $file
  return [lsort -unique $pins]
}

proc antenna_room {report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set dx [expr {10 * $dbu}]
  set dy [expr {4 * $dbu}]
  set windows {}
  foreach pin [antenna_pins $report] {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "antenna report $report names an unknown instance in $pin"
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} {
      error "antenna report $report names an unknown pin $pin"
    }
    set box [$iterm getBBox]
    lappend windows [list [expr {[$box xMin] - $dx}] [expr {[$box yMin] - $dy}] \
      [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
  }
  set removed 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_decap_* $master] && ![string match sg13g2_fill_* $master]} {
      continue
    }
    set box [$inst getBBox]
    foreach window $windows {
      lassign $window x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        odb::dbInst_destroy $inst
        incr removed
        break
      }
    }
  }
  puts "antenna room: [llength $windows] pins, $removed decap and fill cells taken out"
  return [llength $windows]
}
