# antenna diodes at the memories' edges
# check_antennas counts neither the metal nor the gates inside a memory, so a net into one can break the
# antenna rule in the GDS while the router's check passes, and a route that changes moves the fault to another
# net. Every memory input and every gate that a memory output drives gets an sg13g2_antennanp on its net
# beside the pin. After global placement the memory inputs' diodes stand firm on the sites nearest their
# pins and the gates' go in at the gates, both ahead of legalization. A repair that moves a pin to a new net
# leaves its diode beside it, which the global route stage connects to the new net. New diodes for the pins
# still without one go in during the ECO, where the fill is out. With new diodes placed at the global route
# ahead of its repair (run grt-25), the repair ended at -3.0 ns, against -0.13 ns with spare diodes alone
# (grt-26).

# the pins to guard, as ITerms: memory inputs and the gates on memory outputs
proc macro_diode_pins {block} {
  set pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isInputSignal]} {
        lappend pins $iterm
        continue
      }
      if {![$iterm isOutputSignal]} {
        continue
      }
      foreach load [$net getITerms] {
        set master [[$load getInst] getMaster]
        if {[$load isInputSignal] && ![$master isBlock] && [$master getName] ne "sg13g2_antennanp"} {
          lappend pins $load
        }
      }
    }
  }
  return $pins
}

# gap in dbu between two boxes, zero where they touch or overlap
proc box_gap {a b} {
  set dx [expr {max(0, max([$a xMin], [$b xMin]) - min([$a xMax], [$b xMax]))}]
  set dy [expr {max(0, max([$a yMin], [$b yMin]) - min([$a yMax], [$b yMax]))}]
  return [expr {$dx + $dy}]
}

# holes in the placement blockages
# The channel blockages reach the outer rows' pin edges. A diode under one would fail the placement check, so
# each such diode's box is cut out of the blockage, which keeps the rest of the channel capped.
proc carve_blockages {block boxes} {
  set carved 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set whole [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set pieces [list $whole]
    foreach cut $boxes {
      lassign $cut cx0 cy0 cx1 cy1
      if {[$box xMax] <= $cx0 || [$box xMin] >= $cx1 || [$box yMax] <= $cy0 || [$box yMin] >= $cy1} {
        continue
      }
      set next {}
      foreach piece $pieces {
        lassign $piece x0 y0 x1 y1
        if {$x1 <= $cx0 || $x0 >= $cx1 || $y1 <= $cy0 || $y0 >= $cy1} {
          lappend next $piece
          continue
        }
        if {$y0 < $cy0} { lappend next [list $x0 $y0 $x1 $cy0] }
        if {$y1 > $cy1} { lappend next [list $x0 $cy1 $x1 $y1] }
        set my0 [expr {max($y0, $cy0)}]
        set my1 [expr {min($y1, $cy1)}]
        if {$x0 < $cx0} { lappend next [list $x0 $my0 $cx0 $my1] }
        if {$x1 > $cx1} { lappend next [list $cx1 $my0 $x1 $my1] }
      }
      set pieces $next
    }
    if {$pieces eq [list $whole]} {
      continue
    }
    odb::dbBlockage_destroy $blockage
    foreach piece $pieces {
      odb::dbBlockage_create $block {*}$piece
    }
    incr carved
  }
  return $carved
}

# free sites, row by row
# ::diode_rows(y) lists the row segments at height y, ::diode_free(y) their free spans, both in dbu and
# sorted. Ahead of legalization only fixed cells count. Blockages are left out, since a diode cuts its own hole.
proc diode_free_rows {block fixed_only} {
  array unset ::diode_rows
  array unset ::diode_free
  array unset ::diode_taken
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend ::diode_rows([$box yMin]) [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient] [$box yMax]]
  }
  foreach y [array names ::diode_rows] {
    set ::diode_rows($y) [lsort -integer -index 0 $::diode_rows($y)]
    set ::diode_taken($y) {}
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced] || ($fixed_only && ![$inst isFixed])} {
      continue
    }
    set box [$inst getBBox]
    if {[info exists ::diode_taken([$box yMin])]} {
      lappend ::diode_taken([$box yMin]) [list [$box xMin] [$box xMax]]
    }
  }
  foreach y [array names ::diode_rows] {
    set spans {}
    foreach segment $::diode_rows($y) {
      lassign $segment start end
      set x $start
      foreach taken [lsort -integer -index 0 $::diode_taken($y)] {
        lassign $taken x0 x1
        if {$x1 <= $x || $x0 >= $end} {
          continue
        }
        if {$x0 > $x} {
          lappend spans [list $x $x0]
        }
        set x [expr {max($x, $x1)}]
      }
      if {$x < $end} {
        lappend spans [list $x $end]
      }
    }
    set ::diode_free($y) $spans
  }
  set ::diode_heights [lsort -integer [array names ::diode_rows]]
}

# the free site nearest to (x, y) for a cell of the given width, as {x y orient}, taken from the free spans
proc diode_site {x y width} {
  set best ""
  set best_cost 0
  set order {}
  foreach row_y $::diode_heights {
    lappend order [list [expr {abs($row_y - $y)}] $row_y]
  }
  foreach entry [lsort -integer -index 0 $order] {
    lassign $entry dy row_y
    if {$best ne "" && $dy >= $best_cost} {
      break
    }
    lassign [lindex $::diode_rows($row_y) 0] origin - site orient
    set index 0
    foreach span $::diode_free($row_y) {
      lassign $span x0 x1
      # first site in the span at or right of the target, within the span
      set left [expr {$origin + int(ceil(double($x0 - $origin) / $site)) * $site}]
      set right [expr {$origin + int(floor(double($x1 - $width - $origin) / $site)) * $site}]
      if {$right >= $left} {
        set want [expr {$origin + int(round(double($x - $width / 2 - $origin) / $site)) * $site}]
        set at [expr {min(max($want, $left), $right)}]
        set cost [expr {abs($at + $width / 2 - $x) + $dy}]
        if {$best eq "" || $cost < $best_cost} {
          set best [list $at $row_y $orient $index]
          set best_cost $cost
        }
      }
      incr index
    }
  }
  if {$best eq ""} {
    error "macro diodes: no free site left for a diode"
  }
  lassign $best at row_y orient index
  lassign [lindex $::diode_free($row_y) $index] x0 x1
  set replace {}
  if {$at > $x0} {
    lappend replace [list $x0 $at]
  }
  if {$at + $width < $x1} {
    lappend replace [list [expr {$at + $width}] $x1]
  }
  set ::diode_free($row_y) [lreplace $::diode_free($row_y) $index $index {*}$replace]
  return [list $at $row_y $orient]
}

# Beside a gate in the band the nearest gap can be a few rows away, so a diode within 25 um is taken as beside.
set ::macro_diode_reach 25.0

# mode edge: memory inputs, fixed; gates: cells on memory outputs, at the gate, for the legalizer; reuse: both,
# with spare diodes alone; repair: both, with new diodes where no spare one is near
proc macro_diodes {{mode repair}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set diode [$db findMaster sg13g2_antennanp]
  set width [$diode getWidth]
  set reach [expr {round($::macro_diode_reach * $dbu)}]

  set edge [expr {$mode eq "edge"}]
  if {$mode in {edge repair}} {
    diode_free_rows $block $edge
  }
  set boxes {}

  # spare diodes: those nearest to no guarded pin of their net
  set serving [dict create]
  foreach pin [macro_diode_pins $block] {
    set nearest ""
    foreach iterm [[$pin getNet] getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} {
        continue
      }
      set gap [box_gap [$inst getBBox] [$pin getBBox]]
      if {$gap <= $reach && ($nearest eq "" || $gap < [lindex $nearest 1])} {
        set nearest [list $inst $gap]
      }
    }
    if {$nearest ne ""} {
      dict set serving [[lindex $nearest 0] getName] 1
    }
  }
  set spare_diodes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp" && ![dict exists $serving [$inst getName]]} {
      lappend spare_diodes $inst
    }
  }
  set reused 0
  set left 0
  set index 0
  set pins {}
  foreach pin [macro_diode_pins $block] {
    set memory [[[$pin getInst] getMaster] isBlock]
    if {$mode in {reuse repair} || ($mode eq "edge" && $memory) || ($mode eq "gates" && !$memory)} {
      lappend pins $pin
    }
  }

  # A diode left on a memory clock net crashes the tree builder (its latency balancer takes every pin there
  # for a sink with an output), so the clock pins get theirs once the tree is built.
  if {$edge} {
    set pins [lmap pin $pins {expr {[string match *CLK [[$pin getMTerm] getName]] ? [continue] : $pin}}]
  }
  set added 0
  set farthest 0
  foreach pin $pins {
    set net [$pin getNet]
    set box [$pin getBBox]
    set guarded 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq "sg13g2_antennanp" && [box_gap [$inst getBBox] $box] <= $reach} {
        set guarded 1
        break
      }
    }
    if {$guarded} {
      continue
    }
    set nearest ""
    foreach inst $spare_diodes {
      set gap [box_gap [$inst getBBox] $box]
      if {$gap <= $reach && ($nearest eq "" || $gap < [lindex $nearest 1])} {
        set nearest [list $inst $gap]
      }
    }
    if {$nearest ne ""} {
      set inst [lindex $nearest 0]
      set spare_diodes [lsearch -all -inline -not -exact $spare_diodes $inst]
      set iterm [$inst findITerm A]
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect $net
      incr reused
      continue
    }
    if {$mode eq "reuse"} {
      incr left
      continue
    }

    # a memory pin's diode aims at the row in front of the pin, a gate's at the gate's own row
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set owner [$pin getInst]
    if {[[$owner getMaster] isBlock]} {
      set outline [$owner getBBox]
      set y [expr {[$owner getOrient] eq "MX" ? [$outline yMax] : [$outline yMin] - [$diode getHeight]}]
    } else {
      set y [[$owner getBBox] yMin]
    }
    if {$mode eq "gates"} {
      set site [list [expr {$x - $width / 2}] $y [$owner getOrient]]
    } else {
      set site [diode_site $x $y $width]
    }
    lassign $site at row_y orient
    while {[$block findInst macro_diode_$index] ne "NULL"} {
      incr index
    }
    set inst [odb::dbInst_create $block $diode macro_diode_$index]
    $inst setOrient $orient
    $inst setLocation $at $row_y
    $inst setPlacementStatus [expr {$mode eq "edge" ? "FIRM" : "PLACED"}]
    [$inst findITerm A] connect $net
    set placed [$inst getBBox]
    lappend boxes [list [$placed xMin] [$placed yMin] [$placed xMax] [$placed yMax]]
    set farthest [expr {max($farthest, [box_gap $placed $box])}]
    incr added
  }
  set carved [expr {$mode eq "gates" ? 0 : [carve_blockages $block $boxes]}]
  puts [format "macro diodes, %s: %d pins guarded, %d diodes taken over, %d added, %d left to a later step, farthest %.1f um from its pin, %d blockages cut" \
    $mode [llength $pins] $reused $added $left [expr {double($farthest) / $dbu}] $carved]
  return $added
}
