# usage: CHECK_DESIGN=FILE.odb CHECK_CORNER=slow|fast openroad -no_init -exit scripts/check_clock_lead.tcl (from the project root)

set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : ""}]
if {![info exists ::env(CHECK_DESIGN)] || ![file exists $::env(CHECK_DESIGN)] || $corner ni {slow fast}} {
  puts "FAIL  clock lead: no design or corner to check (set CHECK_DESIGN to an .odb and CHECK_CORNER to slow or fast)"
  exit 1
}

# planned lead of the memories over the registers, and the spread allowed around the registers' mean
# The lead may stray by a fifth of its plan. The registers are held within 0.3 ns of their mean at both
# corners, the sign-off command's own bound for registers on port paths.
set plan {slow {1.0 0.2 0.3} fast {0.45 0.09 0.3}}
lassign [dict get $plan $corner] target lead_tolerance spread

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set views {slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C} fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}}
lassign [dict get $views $corner] cells memories
read_liberty $platform/lib/$cells.lib
foreach name {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $sram/${name}_$memories.lib
}
read_db $::env(CHECK_DESIGN)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform/setRC.tcl

# parasitics from the wires when the design is routed, else from placement
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  # The timer takes extracted parasitics only from a SPEF file. Without this step the routed design was timed
  # with pin loads alone, which read route-16's register spread at the slow corner as 0.245 ns for 0.460.
  extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
  close [file tempfile spef .spef]
  write_spef $spef
  read_spef $spef
  file delete $spef
} else {
  estimate_parasitics -placement
}
sta::worst_slack_cmd max

# latest arrival of the rising clock edge
proc arrival {pin} {
  set vertex [lindex [[sta::get_pin_error pin $pin] vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set time [[$paths next] arrival]
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }
  $paths finish
  return [expr {$latest eq "" ? "" : $latest * 1e9}]
}

# clock port behind a clock pin
proc clock_source {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# core registers and memory clock pins
set registers {}
set memories {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[string match *CLK [[$iterm getMTerm] getName]]} {
        set time [arrival [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]
        if {$time ne ""} {
          lappend memories $time
        }
      }
    }
  } elseif {[$master findMTerm SCD] ne "NULL" && ![string match spare_* [$inst getName]]
            && [clock_source [[$inst findITerm CLK] getNet]] eq "clk"} {
    set time [arrival [get_pins [$inst getName]/CLK]]
    if {$time ne ""} {
      lappend registers $time
    }
  }
}
if {[llength $registers] == 0 || [llength $memories] == 0} {
  puts "FAIL  clock lead ($corner): [llength $registers] core registers and [llength $memories] memory clock pins with a clock arrival"
  exit 1
}

set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
set memory_mean [expr {[tcl::mathop::+ {*}$memories] / [llength $memories]}]
set lead [expr {$mean - $memory_mean}]
set early [expr {$mean - [tcl::mathfunc::min {*}$registers]}]
set late [expr {[tcl::mathfunc::max {*}$registers] - $mean}]
set memory_spread [expr {[tcl::mathfunc::max {*}$memories] - [tcl::mathfunc::min {*}$memories]}]
set ok [expr {abs($lead - $target) <= $lead_tolerance && $early <= $spread && $late <= $spread}]
puts [format "%s  clock lead (%s): memories lead the registers by %.3f ns (%.2f planned, %.2f allowed either way); registers %.3f ns mean, %.3f early and %.3f late of it (%.2f allowed); memory pins spread %.3f ns; %d registers, %d memory pins, %s parasitics" \
  [expr {$ok ? "PASS" : "FAIL"}] $corner $lead $target $lead_tolerance $mean $early $late $spread $memory_spread \
  [llength $registers] [llength $memories] [expr {$routed ? "extracted" : "placement"}]]
exit [expr {!$ok}]
