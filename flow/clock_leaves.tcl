# registers on branch nets
# The tree builder leaves a few registers on a net that also feeds the next level's buffers, hundreds of
# microns from its driver, and their clock slew then exceeds 150 ps at the typical corner. Each is moved to
# the nearest buffer on the same net that drives registers and has room under the fanout limit of 8, which
# also gives it the same depth as the registers around it.
set block [ord::get_db_block]
set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set registers {}
  set buffers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[$master isSequential]} {
      lappend registers $iterm
    } elseif {[$master findMTerm X] ne "NULL" && [$master findMTerm A] ne "NULL"} {
      set output [[[$iterm getInst] findITerm X] getNet]
      if {$output eq "NULL"} {
        continue
      }
      set drives_registers 0
      foreach load [$output getITerms] {
        if {[[[$load getInst] getMaster] isSequential]} {
          set drives_registers 1
        }
      }
      if {$drives_registers} {
        lappend buffers [list [$iterm getInst] $output]
      }
    }
  }
  if {[llength $buffers] == 0} {
    continue
  }

  foreach register $registers {
    lassign [[$register getInst] getLocation] x y
    set best ""
    set best_distance 0
    foreach entry $buffers {
      lassign $entry buffer output
      if {[llength [$output getITerms]] > 8} {
        continue
      }
      lassign [$buffer getLocation] bx by
      set distance [expr {abs($bx - $x) + abs($by - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $entry
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      puts "clock leaves: no buffer with room for [[$register getInst] getName]"
      continue
    }
    $register disconnect
    $register connect [lindex $best 1]
    incr moved
  }
}
puts "clock leaves: $moved registers moved from branch nets to leaf buffers"

# leaf buffers far from their registers
# Some leaf buffers of the gated branches stand hundreds of microns from their registers. Each is moved to
# its registers' centre, and the detailed placement at the end of the stage legalizes it.
set dbu [$block getDbUnitsPerMicron]
set centred 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master findMTerm X] eq "NULL" || [$inst isFixed]} {
    continue
  }
  set output [[$inst findITerm X] getNet]
  if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set count 0
  set leaf 1
  foreach load [$output getITerms] {
    if {[$load getInst] eq $inst} {
      continue
    }
    if {![[[$load getInst] getMaster] isSequential]} {
      set leaf 0
      break
    }
    lassign [[$load getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if {!$leaf || $count == 0} {
    continue
  }
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  lassign [$inst getLocation] bx by
  if {abs($bx - $x) + abs($by - $y) > 50 * $dbu} {
    $inst setLocation $x $y
    incr centred
  }
}
puts "clock leaves: $centred leaf buffers moved to their registers' centre"

# registers far from their leaf buffer
# A leaf net can still hold a register well away from the rest, whose clock slew then exceeds 150 ps at the
# typical corner (24 pins in route-4, up to 407 ps). Such a register is moved to the nearest buffer beside
# its own on the same parent net that has room and stands closer to it.
set far [expr {60 * $dbu}]
set rehung 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master findMTerm X] eq "NULL" || [$master findMTerm A] eq "NULL"} {
    continue
  }
  set output [[$inst findITerm X] getNet]
  set parent [[$inst findITerm A] getNet]
  if {$output eq "NULL" || $parent eq "NULL" || [$output getSigType] ne "CLOCK"} {
    continue
  }
  lassign [$inst getLocation] bx by
  foreach load [$output getITerms] {
    set register [$load getInst]
    if {$register eq $inst || ![[$register getMaster] isSequential]} {
      continue
    }
    lassign [$register getLocation] x y
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$distance <= $far} {
      continue
    }
    set best ""
    foreach sibling [$parent getITerms] {
      set other [$sibling getInst]
      if {$other eq $inst || [[$other getMaster] findMTerm X] eq "NULL"} {
        continue
      }
      set other_output [[$other findITerm X] getNet]
      if {$other_output eq "NULL" || [llength [$other_output getITerms]] > 8} {
        continue
      }
      set other_leaf 1
      foreach other_load [$other_output getITerms] {
        if {[$other_load getInst] ne $other && ![[[$other_load getInst] getMaster] isSequential]} {
          set other_leaf 0
        }
      }
      if {!$other_leaf} {
        continue
      }
      lassign [$other getLocation] ox oy
      set other_distance [expr {abs($ox - $x) + abs($oy - $y)}]
      if {$other_distance < $distance} {
        set best $other_output
        set distance $other_distance
      }
    }
    if {$best ne ""} {
      $load disconnect
      $load connect $best
      incr rehung
    }
  }
}
puts "clock leaves: $rehung registers moved to a closer leaf buffer"
