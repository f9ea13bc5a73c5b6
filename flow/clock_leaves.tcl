# registers on branch nets
# The tree builder leaves a few registers on a net that also feeds the next level's buffers, hundreds of
# microns from its driver, and their clock slew then exceeds 150 ps at the typical corner. Each is moved to
# the nearest buffer on the same net that drives registers and has room under the fanout limit of 8, which
# also gives it the same depth as the registers around it.
set block [ord::get_db_block]
set moved 0

proc nearest_leaf {buffers x y with_room} {
  set best ""
  set best_distance 0
  foreach entry $buffers {
    lassign $entry buffer output
    if {$with_room && [llength [$output getITerms]] > 8} {
      continue
    }
    lassign [$buffer getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $entry
      set best_distance $distance
    }
  }
  return $best
}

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
    set best [nearest_leaf $buffers $x $y 1]

    # with every leaf full the nearest one takes the register, and the fanout split below clones it
    if {$best eq ""} {
      set best [nearest_leaf $buffers $x $y 0]
      puts "clock leaves: [[$register getInst] getName] joins a full leaf"
    }
    $register disconnect
    $register connect [lindex $best 1]
    incr moved
  }
}
puts "clock leaves: $moved registers moved from branch nets to leaf buffers"

# leaf buffers far from their registers
# Some leaf buffers of the gated branches stand hundreds of microns from their registers. Each is moved to
# its registers' centre, and the detailed placement at the end of the stage legalizes it. The tree builder's
# dummy loads (cells with no output net) stay beside their buffer and move with it. In route-7 such a dummy
# load kept the leaf buffers of the south channel's capture registers in the band, and the leaf nets ran
# 1,200 um round W3 through the middle gap.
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
  set dummies {}
  foreach load [$output getITerms] {
    if {[$load getInst] eq $inst} {
      continue
    }
    if {![[[$load getInst] getMaster] isSequential]} {
      set driving 0
      foreach iterm [[$load getInst] getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set driving 1
        }
      }
      if {!$driving} {
        lappend dummies [$load getInst]
        continue
      }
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
    foreach dummy $dummies {
      $dummy setLocation $x $y
    }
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

# registers across a macro row from their driver
# A register that is still more than 150 um from the buffer that drives it is mostly across a work bank
# row, where the leaf net must run round the bank. Such registers are grouped by 60 um, up to eight, and
# each group gets a buffer of its own at its centre. For registers the buffer is driven from the net ahead
# of the leaf buffer, so the group keeps the depth of the registers around it. Driven from the leaf net
# itself, such groups came 0.33 ns after the registers' mean at the slow corner in route-15, against 0.3 ns
# allowed. A clock gate's buffer stays on the gate's own net, one stage down, because the memory branch's
# lead is set against the gated branches with that stage. Moved up with the registers, every gated branch
# came 0.1 ns earlier and the lead fell from 0.92 to 0.87 ns at the tree stage (cts-9).
set across [expr {150 * $dbu}]
set group_reach [expr {60 * $dbu}]
set split 0
set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [[$driver getMaster] isBlock]} {
    continue
  }
  lassign [$driver getLocation] dx dy
  set source $net
  set driver_input [$driver findITerm A]
  if {$driver_input ne "NULL" && [$driver_input getNet] ne "NULL"} {
    set source [$driver_input getNet]
  }
  set far_registers {}
  foreach iterm [$net getITerms] {
    set register [$iterm getInst]
    if {![[$register getMaster] isSequential] || ![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} {
      continue
    }
    lassign [$register getLocation] x y
    if {abs($x - $dx) + abs($y - $dy) > $across} {
      lappend far_registers [list $iterm $x $y]
    }
  }
  while {[llength $far_registers] > 0} {
    lassign [lindex $far_registers 0] first fx fy
    set gates [expr {[[[$first getInst] getMaster] findMTerm GCLK] ne "NULL"}]
    set group {}
    set rest {}
    foreach entry $far_registers {
      lassign $entry iterm x y
      set gate [expr {[[[$iterm getInst] getMaster] findMTerm GCLK] ne "NULL"}]
      if {[llength $group] < 8 && $gate == $gates && abs($x - $fx) + abs($y - $fy) <= $group_reach} {
        lappend group $entry
      } else {
        lappend rest $entry
      }
    }
    set far_registers $rest
    set sum_x 0
    set sum_y 0
    foreach entry $group {
      incr sum_x [lindex $entry 1]
      incr sum_y [lindex $entry 2]
    }
    set name "clkbuf_across_$split"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set leaf_net [odb::dbNet_create $block "clknet_across_$split"]
    $leaf_net setSigType CLOCK
    [$buffer findITerm A] connect [expr {$gates ? $net : $source}]
    [$buffer findITerm X] connect $leaf_net
    foreach entry $group {
      set iterm [lindex $entry 0]
      $iterm disconnect
      $iterm connect $leaf_net
    }
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    incr split
  }
}
puts "clock leaves: $split buffers added for registers across a macro row from their driver"

# clock nets over the fanout limit
# Built with a buffer every 200 um, the gated phase clock's root buffer drives 16 branches, against the fanout
# limit of 8 that sign-off applies to clocks too. Such a buffer is cloned beside its input, and the loads are
# split between the copies by position.
set fanout_limit 8
set cloned 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $iterm $x $y]
    }
  }
  if {$driver eq "" || [llength $loads] <= $fanout_limit || [[$driver getMaster] findMTerm A] eq "NULL"} {
    continue
  }
  set loads [lsort -integer -index 1 $loads]
  set groups [expr {([llength $loads] + $fanout_limit - 1) / $fanout_limit}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  set input [[$driver findITerm A] getNet]
  for {set group 1} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set clone [odb::dbInst_create $block [$driver getMaster] [$driver getName]_split_$group]
    set clone_net [odb::dbNet_create $block [$net getName]_split_$group]
    $clone_net setSigType CLOCK
    [$clone findITerm A] connect $input
    [$clone findITerm X] connect $clone_net
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign $member iterm x y
      $iterm disconnect
      $iterm connect $clone_net
      incr sum_x $x
      incr sum_y $y
    }
    $clone setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $clone setPlacementStatus PLACED
    incr cloned
  }
}
puts "clock leaves: $cloned buffers cloned for nets over the fanout limit"

# clock buffer sizes
# The tree is built from sg13g2_buf_4 leaves and sg13g2_buf_8 branches, a quarter of the area of a tree of
# sg13g2_buf_16 alone. A buffer whose loads see more than 0.15 ns of slew at the slow corner (about 100 ps at
# typical, where the clock-pin limit is 150 ps) takes the next size, from the leaves up.
set sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set slew_target 0.15
for {set pass 0} {$pass < 3} {incr pass} {
  estimate_parasitics -placement
  set upsized 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        continue
      }
      set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
      if {$slew > $worst} {
        set worst $slew
      }
    }
    if {$driver eq "" || $worst <= $slew_target} {
      continue
    }
    set size [lsearch $sizes [[$driver getMaster] getName]]
    if {$size < 0 || $size == [llength $sizes] - 1} {
      continue
    }
    $driver swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$size + 1}]]]
    incr upsized
  }
  puts "clock buffer sizes: $upsized buffers upsized in pass $pass"
  if {$upsized == 0} {
    break
  }
}
