# usage: CHECK_DESIGN=FILE.odb|FILE.def openroad -no_init -exit scripts/check_floorplan.tcl (from the project root)

set failures 0

proc check {ok message} {
  global failures
  if {$ok} {
    puts "pass  $message"
  } else {
    puts "FAIL  $message"
    incr failures
  }
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# design
if {![info exists ::env(CHECK_DESIGN)] || ![file exists $::env(CHECK_DESIGN)]} {
  puts "FAIL  no design to check (set CHECK_DESIGN to a placed .odb or .def)"
  exit 1
}
if {[file extension $::env(CHECK_DESIGN)] eq ".def"} {
  read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
  read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
  foreach name {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
    read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$name.lef
  }
  read_def $::env(CHECK_DESIGN)
} else {
  read_db $::env(CHECK_DESIGN)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]
set middle [um [expr {([$die xMin] + [$die xMax]) / 2}]]

# flow settings
set config [open flow/config.mk]
set settings [read $config]
close $config
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER CORNERS POST_FLOORPLAN_TCL PDN_TCL} {
  set setting($name) ""
  regexp -line "^export $name = (.*)$" $settings -> setting($name)
}
check [expr {$setting(MIN_ROUTING_LAYER) in {Metal1 Metal2} && $setting(MAX_ROUTING_LAYER) eq "TopMetal1"}] \
  "signal routing within Metal1 to TopMetal1 ($setting(MIN_ROUTING_LAYER) to $setting(MAX_ROUTING_LAYER))"
check [expr {$setting(CORNERS) eq "slow fast"}] "flow corners slow and fast ($setting(CORNERS))"
check [string match *scan_replace.tcl $setting(POST_FLOORPLAN_TCL)] "scan replacement runs after the floorplan, before the grid"

# placement
set unplaced 0
set cell_area 0.0
set macro_area 0.0
set flops 0
set scan_flops 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$inst isPlaced]} {
    incr unplaced
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] ne "CORE" || [string match *fill* [$master getName]] || [string match *decap* [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[$master findMTerm CLK] ne "NULL" && [$master findMTerm Q] ne "NULL" && [$master findMTerm D] ne "NULL"} {
    incr flops
    if {[$master findMTerm SCE] ne "NULL" && [$master findMTerm SCD] ne "NULL"} {
      incr scan_flops
    }
  }
}
check [expr {$unplaced == 0}] "every instance placed ($unplaced unplaced)"

# utilization, cells over the core less the macros
set free_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly) - $macro_area}]
set utilization [expr {100.0 * $cell_area / $free_area}]
set with_macros [expr {100.0 * ($cell_area + $macro_area) / ($core_ux - $core_lx) / ($core_uy - $core_ly)}]
# The tree, hold cells and repair added 2.9 points between placement and the global route in grt-21, and the
# route and the ECO about 0.2 in route-12, so the placed design is held 3.5 points under the 56% planned.
check [expr {$utilization <= 52.5}] \
  [format "utilization %.1f%% of the core less macros at placement, at most 52.5%% for 56%% after the route (%.1f%% with macros)" $utilization $with_macros]
set aspect [expr {($core_ux - $core_lx) / ($core_uy - $core_ly)}]
check [expr {$aspect >= 1.4 && $aspect <= 1.6}] [format "core %.2f x %.2f um, aspect %.2f" [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}] $aspect]

# macros by role and index
set expected {
  table    RM_IHPSG13_1P_256x32_c2_bm_bist
  work     RM_IHPSG13_2P_256x32_c2_bm_bist
  spectrum RM_IHPSG13_1P_512x32_c2_bm_bist
}
foreach inst $macros {
  if {![regexp {g_(spectrum|work|table)\\?\[(\d+)\\?\]} [$inst getName] -> role index]
      || [dict get $expected $role] ne [[$inst getMaster] getName]} {
    check 0 "macro [$inst getName] ([[$inst getMaster] getName]) has a role in the plan"
    continue
  }
  set macro($role,$index) $inst
  set box [$inst getBBox]
  set lx($role,$index) [um [$box xMin]]
  set ly($role,$index) [um [$box yMin]]
  set ux($role,$index) [um [$box xMax]]
  set uy($role,$index) [um [$box yMax]]
}
set lanes [llength [array names macro table,*]]
check [expr {$lanes in {2 4} && [array size macro] == 8 + $lanes && [llength $macros] == 8 + $lanes}] \
  "four spectrum banks, four work banks and $lanes tables ([llength $macros] macros)"
if {[array size macro] != 8 + $lanes || $lanes ni {2 4}} {
  puts "check_floorplan: $failures failed"
  exit 1
}

# orientation, with every signal pin on the master's south edge so that R0 faces south and MX north
# With two lanes the outer rows hold T0, T1 and S0 in the north and S1 to S3 in the south.
if {$lanes == 4} {
  set north_row {table,0 table,1 table,2 table,3}
  set south_row {spectrum,0 spectrum,1 spectrum,2 spectrum,3}
} else {
  set north_row {table,0 table,1 spectrum,0}
  set south_row {spectrum,1 spectrum,2 spectrum,3}
}
set plan {}
foreach name $north_row {
  lappend plan $name R0
}
foreach name $south_row {
  lappend plan $name MX
}
lappend plan work,0 R0 work,1 R0 work,2 MX work,3 MX
foreach {name orient} $plan {
  set inst $macro($name)
  set south 1
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[$geometry yMin] > 0} {
          set south 0
        }
      }
    }
  }
  check [expr {[$inst getOrient] eq $orient && $south}] "[string map {, { }} $name] orientation [$inst getOrient], $orient planned"
}

# rows, north to south
set outer_north {}
set north_top {}
foreach name $north_row {
  lappend outer_north $ly($name)
  lappend north_top $uy($name)
}
set outer_south {}
set south_bottom {}
foreach name $south_row {
  lappend outer_south $uy($name)
  lappend south_bottom $ly($name)
}
set outer_north [tcl::mathfunc::min {*}$outer_north]
set outer_south [tcl::mathfunc::max {*}$outer_south]
set inner_north_top [expr {max($uy(work,0), $uy(work,1))}]
set inner_north [expr {min($ly(work,0), $ly(work,1))}]
set inner_south [expr {max($uy(work,2), $uy(work,3))}]
set inner_south_bottom [expr {min($ly(work,2), $ly(work,3))}]
set north_strip [expr {$core_uy - [tcl::mathfunc::max {*}$north_top]}]
set south_strip [expr {[tcl::mathfunc::min {*}$south_bottom] - $core_ly}]
set north_channel [expr {$outer_north - $inner_north_top}]
set south_channel [expr {$inner_south_bottom - $outer_south}]
check [expr {$north_strip >= 45.0}] [format "north strip %.1f um, 45 um at least" $north_strip]
check [expr {$south_strip >= 45.0}] [format "south strip %.1f um, 45 um at least" $south_strip]
check [expr {$north_channel >= 50.0 && $north_channel <= 65.0}] [format "north channel %.1f um, fifteen rows (56.7 um) specified" $north_channel]
check [expr {$south_channel >= 58.0 && $south_channel <= 72.0}] [format "south channel %.1f um, seventeen rows (64.3 um) specified" $south_channel]
check [expr {$inner_north - $inner_south > 0}] [format "band %.1f um between the work banks" [expr {$inner_north - $inner_south}]]
set level [expr {$ly(work,0) == $ly(work,1) && $ly(work,2) == $ly(work,3)}]
foreach name $south_row {
  set level [expr {$level && $ly($name) == $ly([lindex $south_row 0])}]
}
foreach name $north_row {
  set level [expr {$level && abs($uy($name) - $uy([lindex $north_row 0])) < 3.78}]
}
check $level "each macro row level"
check [expr {$ux(work,0) < $lx(work,1) && $ux(work,2) < $lx(work,3)}] "W0 west of W1 and W2 west of W3"
foreach row [list $north_row $south_row] {
  for {set k 1} {$k < [llength $row]} {incr k} {
    check [expr {$lx([lindex $row $k]) > $ux([lindex $row [expr {$k - 1}]])}] "[string map {, { }} [lindex $row $k]] east of [string map {, { }} [lindex $row [expr {$k - 1}]]]"
  }
}
if {$lanes == 4} {
  for {set k 0} {$k < 4} {incr k} {
    check [expr {abs($lx(table,$k) - $lx(spectrum,$k)) < 1.0}] "table $k and spectrum bank $k share a column"
  }
}

# keep-outs
set partial {}
set hard {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set region [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    lappend partial [list {*}$region [$blockage getMaxDensity]]
  } elseif {![$blockage isSoft]} {
    lappend hard $region
  }
}
foreach {name y1 y2} [list north $inner_north_top $outer_north south $outer_south $inner_south_bottom] {
  set capped 0
  foreach blockage $partial {
    lassign $blockage bx1 by1 bx2 by2 density
    if {$bx1 <= $core_lx + 1 && $bx2 >= $core_ux - 1 && $by1 <= $y1 + 1 && $by2 >= $y2 - 1 && $density >= 20 && $density <= 40} {
      set capped 1
    }
  }
  set blocked 0.0
  foreach region $hard {
    lassign $region bx1 by1 bx2 by2
    set dx [expr {min($bx2, $core_ux) - max($bx1, $core_lx)}]
    set dy [expr {min($by2, $y2) - max($by1, $y1)}]
    if {$dx > 0 && $dy > 0} {
      set blocked [expr {$blocked + $dx * $dy}]
    }
  }
  set open [expr {100.0 * (1.0 - $blocked / ($core_ux - $core_lx) / ($y2 - $y1))}]
  check [expr {$capped || ($open >= 20.0 && $open <= 40.0)}] [format "%s channel held near 30%% (%.0f%% left open by hard blockages)" $name $open]
}
set gaps 0
foreach left $macros {
  foreach right $macros {
    set a [$left getBBox]
    set b [$right getBBox]
    set gap [um [expr {[$b xMin] - [$a xMax]}]]
    if {$gap <= 0 || $gap >= 60 || [$a yMin] >= [$b yMax] || [$b yMin] >= [$a yMax]} {
      continue
    }
    incr gaps
    set found 0
    foreach region $hard {
      lassign $region bx1 by1 bx2 by2
      if {$bx1 <= [um [$a xMax]] + 0.01 && $bx2 >= [um [$b xMin]] - 0.01
          && $by1 <= [um [expr {max([$a yMin], [$b yMin])}]] + 0.01 && $by2 >= [um [expr {min([$a yMax], [$b yMax])}]] - 0.01} {
        set found 1
      }
    }
    check $found [format "hard blockage in the %.1f um gap between [$left getName] and [$right getName]" $gap]
  }
}
puts "note  $gaps gaps under 60 um between macros"
set halo_rows 0
foreach row [$block getRows] {
  set r [$row getBBox]
  foreach inst $macros {
    set m [$inst getBBox]
    set halo [expr {2 * $dbu - 1}]
    if {[$r xMin] < [$m xMax] + $halo && [$r xMax] > [$m xMin] - $halo && [$r yMin] < [$m yMax] + $halo && [$r yMax] > [$m yMin] - $halo} {
      incr halo_rows
    }
  }
}
check [expr {$halo_rows == 0}] "no row within the 2 um macro halo ($halo_rows found)"

# signal pins by edge
set sides {
  west  {s_axis_*}
  east  {m_axis_*}
  north {reg_* test_mode scan_* clk rst_n}
}
set misplaced {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set want ""
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set want $side
      }
    }
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
    lappend misplaced "$name unplaced"
    continue
  }
  set box [[lindex $bpins 0] getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set distance [dict create \
    west [expr {$x - [um [$die xMin]]}] east [expr {[um [$die xMax]] - $x}] \
    south [expr {$y - [um [$die yMin]]}] north [expr {[um [$die yMax]] - $y}]]
  set side [lindex [lsort -real -stride 2 -index 1 $distance] 0]
  if {$side ne $want} {
    lappend misplaced "$name on the $side edge, $want planned"
  } elseif {$side eq "north" && abs($x - $middle) > 160} {
    lappend misplaced [format "%s %.0f um from the middle of the north edge" $name [expr {abs($x - $middle)}]]
  } elseif {$name in {clk rst_n reg_clk reg_rst_n} && abs($x - $middle) > 20} {
    lappend misplaced [format "%s %.0f um from the middle of the north edge" $name [expr {abs($x - $middle)}]]
  }
}
check [expr {[llength $misplaced] == 0}] "$signal_pins signal pins on their planned edges [join [lrange $misplaced 0 5] {; }]"

# supply pins
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  set north 0
  set south 0
  set other 0
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "TopMetal1"} {
          incr other
        } elseif {[$box yMax] == [$die yMax]} {
          incr north
        } elseif {[$box yMin] == [$die yMin]} {
          incr south
        } else {
          incr other
        }
      }
    }
  }
  check [expr {$north == 3 && $south == 3 && $other == 0}] "$name pins on TopMetal1, $north north and $south south, three each planned"
}

# nothing on TopMetal2
set top_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
        incr top_shapes
      }
    }
  }
}
check [expr {$top_shapes == 0}] "no supply shape on TopMetal2 ($top_shapes found)"

# scan
set ports 0
foreach name {scan_en test_mode} {
  if {[$block findBTerm $name] ne "NULL"} {
    incr ports
  }
}
for {set k 0} {$k < 8} {incr k} {
  foreach name [list scan_in\[$k\] scan_out\[$k\]] {
    if {[$block findBTerm $name] ne "NULL"} {
      incr ports
    }
  }
}
check [expr {$ports == 18}] "scan ports declared: scan_en, test_mode, scan_in\[7:0\], scan_out\[7:0\] ($ports of 18)"
check [expr {$flops > 0 && $scan_flops == $flops}] "every flop a scan flop ($scan_flops of $flops)"

# scan data inputs and scan outputs that a net reaches, through buffers and delay cells
proc scan_loads {net} {
  set loads {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend loads [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        continue
      } elseif {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend loads [list flop $inst]
      } elseif {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $loads
}

# whether a net is driven from scan_en, through buffers
proc from_scan_enable {net} {
  global enabled
  if {![info exists enabled($net)]} {
    set enabled($net) [expr {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] scan_en] >= 0}]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        set input [$inst findITerm A]
        set enabled($net) [expr {$input ne "NULL" && [$input getNet] ne "NULL" && [from_scan_enable [$input getNet]]}]
      }
    }
  }
  return $enabled($net)
}

# each chain from its scan input, one flop at a time through the scan data input and Q, to its scan output
set spare_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL" && [string match spare* [$inst getName]]} {
    incr spare_flops
  }
}
set stitched 0
set chained 0
for {set k 0} {$k < 8} {incr k} {
  set bterm [$block findBTerm scan_in\[$k\]]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set length 0
  set disabled 0
  set ending "cut at the port"
  while {$net ne "NULL"} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set ending "cut, [llength $loads] scan loads follow"
      break
    }
    lassign [lindex $loads 0] kind load
    if {$kind eq "port"} {
      set ending "to $load"
      break
    }
    if {[info exists chain_of($load)]} {
      set ending "cut, [$load getName] follows again"
      break
    }
    set chain_of($load) $k
    incr length
    set sce [[$load findITerm SCE] getNet]
    if {$sce eq "NULL" || ![from_scan_enable $sce]} {
      incr disabled
    }
    set net [[$load findITerm Q] getNet]
    set ending "cut, [$load getName] has no Q net"
  }
  set whole [expr {$ending eq "to scan_out\[$k\]" && $disabled == 0}]
  if {$whole} {
    incr stitched
    incr chained $length
  }
  check $whole "scan chain $k: $length flops from scan_in\[$k\] $ending, $disabled without scan_en"
}
check [expr {$stitched == 8 && $chained == $scan_flops - $spare_flops}] \
  "scan chains stitched: $stitched of 8, holding $chained of the [expr {$scan_flops - $spare_flops}] scan flops outside the spare groups"

# supplies
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
check [expr {$floating == 0}] "every supply pin on a supply net ($floating unconnected)"
foreach name {VDD VSS} {
  set net [$block findNet $name]
  check [expr {$net ne "NULL" && [$net isSpecial] && [llength [$net getSWires]] > 0}] "$name has a grid"
}

# macro legality
set macro_boxes {}
set illegal 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    incr illegal
  }
  foreach other $macro_boxes {
    lassign $other other_lx other_ly other_ux other_uy
    if {[$box xMin] < $other_ux && $other_lx < [$box xMax] && [$box yMin] < $other_uy && $other_ly < [$box yMax]} {
      incr illegal
    }
  }
  lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
check [expr {$illegal == 0}] "macros inside the core and apart ($illegal faults)"

puts "check_floorplan: $failures failed"
exit [expr {$failures > 0}]
