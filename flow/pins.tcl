set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_uy [expr {[$die yMax] / double($dbu)}]
set middle [expr {round(([$die xMin] + [$die xMax]) / 2.0 / $dbu / 0.48) * 0.48}]

# band between the work banks
set band_ly [$die yMin]
set band_uy [$die yMax]
set core_my [expr {([$die yMin] + [$die yMax]) / 2}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_2P_256x32_c2_bm_bist"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] > $core_my} {
    set band_uy [expr {min($band_uy, [$box yMin])}]
  } else {
    set band_ly [expr {max($band_ly, [$box yMax])}]
  }
}
set band_ly [expr {$band_ly / double($dbu)}]
set band_uy [expr {$band_uy / double($dbu)}]

# clocks and resets at the middle of the north edge
set offset -5.76
foreach name {rst_n clk reg_clk reg_rst_n} {
  place_pin -pin_name $name -layer Metal2 -location [list [expr {$middle + $offset}] $die_uy] -pin_size {0.2 0.6} -force_to_die_boundary
  set offset [expr {$offset + 3.84}]
}

# west edge, spectrum input
set_io_pin_constraint -region left:$band_ly-$band_uy -pin_names {s_axis_tdata* s_axis_tvalid s_axis_tuser s_axis_tlast s_axis_tready}

# east edge, result output
set_io_pin_constraint -region right:$band_ly-$band_uy -pin_names {m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tready}

# north edge, register port and test pins on either side of the clocks
set_io_pin_constraint -region top:[expr {$middle - 150}]-[expr {$middle + 150}] \
  -pin_names {reg_req reg_we reg_addr* reg_wdata* reg_ack reg_rdata* test_mode scan_en scan_in* scan_out*}
