# usage: CHECK_DESIGN=FILE.odb openroad -no_init -exit scripts/check_spares.tcl

if {![info exists ::env(CHECK_DESIGN)] || ![file exists $::env(CHECK_DESIGN)]} {
  puts "FAIL  spares: no design to check (set CHECK_DESIGN to an .odb)"
  exit 1
}
read_db $::env(CHECK_DESIGN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach 150.0
set share 2.0

# groups by name, and the cell area they are measured against
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [string match sg13g2_fill_* $name] || [string match sg13g2_decap_* $name]} {
    continue
  }
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^spare_(\d+)_} [$inst getName] -> index]} {
    lappend members($index) $inst
    set spare_area($index) [expr {[info exists spare_area($index)] ? $spare_area($index) + $area : $area}]
  }
}

# A group is complete when it holds a scan flop, a mux, a NAND, a NOR and two inverters, every input is
# driven by a tie cell of the group, and every cell but the flop is kept from optimization.
set incomplete {}
set total_area 0.0
set centres {}
foreach index [lsort -integer [array names members]] {
  set kinds {}
  set tied 1
  set kept 1
  set points {}
  foreach inst $members($index) {
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    foreach {pattern kind} {sg13g2_sdf* flop sg13g2_mux2* mux sg13g2_nand2_* nand sg13g2_nor2_* nor sg13g2_inv_* inverter} {
      if {[string match $pattern $master]} {
        lappend kinds $kind
      }
    }
    if {![string match sg13g2_sdf* $master] && ![$inst isDoNotTouch]} {
      set kept 0
    }
    if {[string match sg13g2_tie* $master]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set net [$iterm getNet]
      set driver ""
      if {$net ne "NULL"} {
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            set driver [$other getInst]
          }
        }
      }
      if {$driver eq "" || ![string match sg13g2_tie* [[$driver getMaster] getName]] || ![string match spare_${index}_* [$driver getName]]} {
        set tied 0
      }
    }
  }
  set kinds [lsort $kinds]
  if {$kinds ne {flop inverter inverter mux nand nor} || !$tied || !$kept} {
    lappend incomplete "group $index ($kinds, tied $tied, kept $kept)"
    continue
  }
  set total_area [expr {$total_area + $spare_area($index)}]
  lappend centres $points
}

# every core point, over macros too, on a 5 um grid; a group counts by its farthest cell
set core [$block getCoreArea]
set x1 [expr {[$core xMin] / double($dbu)}]
set y1 [expr {[$core yMin] / double($dbu)}]
set x2 [expr {[$core xMax] / double($dbu)}]
set y2 [expr {[$core yMax] / double($dbu)}]
set worst 0.0
set worst_point {}
set uncovered 0
set groups {}
foreach points $centres {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  lappend groups [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
}
if {[llength $groups] > 0} {
  for {set x $x1} {$x <= $x2} {set x [expr {$x + 5.0}]} {
    for {set y $y1} {$y <= $y2} {set y [expr {$y + 5.0}]} {
      set nearest 1e9
      foreach group $groups {
        lassign $group gx1 gx2 gy1 gy2
        set dx [expr {max(abs($x - $gx1), abs($x - $gx2))}]
        set dy [expr {max(abs($y - $gy1), abs($y - $gy2))}]
        set distance [expr {hypot($dx, $dy)}]
        if {$distance < $nearest} {
          set nearest $distance
        }
      }
      if {$nearest > $worst} {
        set worst $nearest
        set worst_point [format "(%.0f, %.0f)" $x $y]
      }
      if {$nearest > $reach} {
        incr uncovered
      }
    }
  }
}
set percent [expr {$cell_area > 0 ? 100.0 * $total_area / $cell_area : 0.0}]
set verdict [expr {[llength $groups] > 0 && $uncovered == 0 && [llength $incomplete] == 0 && $percent <= $share ? "PASS" : "FAIL"}]
puts [format "%s  spares: %d complete groups, farthest core point %.1f um from a group at %s (%.0f um allowed, %d points beyond), %.2f%% of cell area (%.0f%% allowed)%s" \
  $verdict [llength $groups] $worst $worst_point $reach $uncovered $percent $share \
  [expr {[llength $incomplete] ? ", incomplete: [join [lrange $incomplete 0 3] {; }]" : ""}]]
exit [expr {$verdict ne "PASS"}]
