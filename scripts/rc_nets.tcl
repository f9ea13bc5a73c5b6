# Per-net routed lengths by layer against the extracted wire capacitance and resistance, for
# scripts/correlate_rc.py.  Environment: DB (routed database), SPEF (extraction at one corner),
# LIBS (Liberty files of that corner), OUT (csv written).
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DB)
read_spef $::env(SPEF)

set tech [ord::get_db_tech]
set header {net type fanout wire_cap_pf wire_res_kohm}
foreach layer [$tech getLayers] {
  lappend header [$layer getName]
}

set out [open $::env(OUT) w]
puts $out [join $header ,]
set scene [sta::cmd_scene]
foreach net [get_nets *] {
  set db_net [sta::sta_to_db_net $net]
  set type [$db_net getSigType]
  if {$type ne "SIGNAL" && $type ne "CLOCK"} {
    continue
  }
  if {[$db_net getWire] eq "NULL"} {
    continue
  }
  set fanout [llength [get_pins -quiet -of $net -filter "direction == input"]]
  set cap [$net wire_capacitance $scene max]
  set res [rsz::sum_parasitic_network_resist $net]
  set row [list [get_full_name $net] [string tolower $type] $fanout $cap $res]
  set lengths [drt::route_layer_lengths [$db_net getWire]]
  set index 0
  foreach layer [$tech getLayers] {
    set length [lindex $lengths $index]
    if {[$layer getRoutingLevel] != 0} {
      set length [ord::dbu_to_microns $length]
    }
    lappend row $length
    incr index
  }
  puts $out [join $row ,]
}
close $out
