# shared tie cells
# Floorplanning gives every constant pin a tie cell of its own, 164 of them along each two-port memory's pin
# edge. Once placed, tie cells of one kind within 20 um of each other are merged, up to the fanout limit of
# 8, and the cell that is kept moves to the centre of its pins. Ties that drive a port and the spare groups'
# own ties stay as they are. The names are kept apart from those of the scripts sourced beside this one.
set tie_block [ord::get_db_block]
set tie_reach [expr {20 * [$tie_block getDbUnitsPerMicron]}]
set tie_fanout_limit 8

foreach {tie_master tie_pin} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
  set ties {}
  foreach tie [$tie_block getInsts] {
    if {[[$tie getMaster] getName] ne $tie_master || [$tie isDoNotTouch]} {
      continue
    }
    set tie_net [[$tie findITerm $tie_pin] getNet]
    if {$tie_net eq "NULL" || [llength [$tie_net getBTerms]] > 0} {
      continue
    }
    set tie_loads {}
    foreach tie_load [$tie_net getITerms] {
      if {[$tie_load getInst] ne $tie} {
        lappend tie_loads $tie_load
      }
    }
    lassign [$tie getLocation] tie_x tie_y
    lappend ties [list $tie $tie_net $tie_loads $tie_x $tie_y]
  }
  set ties [lsort -integer -index 3 $ties]

  set merged {}
  set kept 0
  for {set first 0} {$first < [llength $ties]} {incr first} {
    lassign [lindex $ties $first] tie tie_net tie_loads tie_x tie_y
    if {[dict exists $merged $tie]} {
      continue
    }
    set tie_count [llength $tie_loads]
    for {set other [expr {$first + 1}]} {$other < [llength $ties] && $tie_count < $tie_fanout_limit} {incr other} {
      lassign [lindex $ties $other] other_tie other_net other_loads other_x other_y
      if {$other_x - $tie_x > $tie_reach} {
        break
      }
      if {[dict exists $merged $other_tie] || $other_x - $tie_x + abs($other_y - $tie_y) > $tie_reach} {
        continue
      }
      if {$tie_count + [llength $other_loads] > $tie_fanout_limit} {
        continue
      }
      foreach tie_load $other_loads {
        $tie_load disconnect
        $tie_load connect $tie_net
      }
      dict set merged $other_tie 1
      odb::dbInst_destroy $other_tie
      odb::dbNet_destroy $other_net
      incr tie_count [llength $other_loads]
    }

    set sum_x 0
    set sum_y 0
    set pins 0
    foreach tie_load [$tie_net getITerms] {
      if {[$tie_load getInst] eq $tie} {
        continue
      }
      lassign [$tie_load getAvgXY] found pin_x pin_y
      if {$found} {
        incr sum_x $pin_x
        incr sum_y $pin_y
        incr pins
      }
    }
    if {$pins > 0} {
      $tie setLocation [expr {$sum_x / $pins}] [expr {$sum_y / $pins}]
    }
    incr kept
  }
  puts "tie cells: [llength $ties] $tie_master cells merged into $kept"
}
