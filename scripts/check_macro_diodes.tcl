# usage: CHECK_DESIGN=FILE.odb openroad -no_init -exit scripts/check_macro_diodes.tcl

if {![info exists ::env(CHECK_DESIGN)] || ![file exists $::env(CHECK_DESIGN)]} {
  puts "FAIL  memory edge diodes: no design to check (set CHECK_DESIGN to an .odb)"
  exit 1
}
read_db $::env(CHECK_DESIGN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# guarded pins
# Each memory input, and each cell input on a net that a memory output drives, needs an sg13g2_antennanp on
# its net within 25 um, the farthest that the pin channels' free columns can put the nearest free site.
set reach 25.0
set pins {}
set memories 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr memories
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set direction [[$iterm getMTerm] getIoType]
    if {$direction eq "INPUT"} {
      lappend pins $iterm
    } elseif {$direction eq "OUTPUT"} {
      foreach load [$net getITerms] {
        set master [[$load getInst] getMaster]
        if {[[$load getMTerm] getIoType] eq "INPUT" && ![$master isBlock] && [$master getName] ne "sg13g2_antennanp"} {
          lappend pins $load
        }
      }
    }
  }
}

# nearest diode of each
set missing {}
set worst 0.0
foreach pin $pins {
  set box [$pin getBBox]
  set nearest ""
  foreach iterm [[$pin getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne "sg13g2_antennanp" || ![$inst isPlaced]} {
      continue
    }
    set other [$inst getBBox]
    set dx [expr {max(0, max([$box xMin], [$other xMin]) - min([$box xMax], [$other xMax]))}]
    set dy [expr {max(0, max([$box yMin], [$other yMin]) - min([$box yMax], [$other yMax]))}]
    set gap [expr {double($dx + $dy) / $dbu}]
    if {$nearest eq "" || $gap < $nearest} {
      set nearest $gap
    }
  }
  set name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
  if {$nearest eq "" || $nearest > $reach} {
    lappend missing [list $name $nearest]
  } elseif {$nearest > $worst} {
    set worst $nearest
  }
}

foreach entry [lrange $missing 0 19] {
  lassign $entry name gap
  puts [format "  %s: %s" $name [expr {$gap eq "" ? "no diode on its net" : [format "nearest diode %.1f um away" $gap]}]]
}
set verdict [expr {[llength $pins] > 0 && $memories > 0 && [llength $missing] == 0 ? "PASS" : "FAIL"}]
puts [format "%s  memory edge diodes: %d pins of %d memories, %d without a diode within %.0f um, farthest guarded %.1f um" \
  $verdict [llength $pins] $memories [llength $missing] $reach $worst]
exit [expr {$verdict ne "PASS"}]
