# cell and memory views of each corner
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corners {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}

proc macro_names {} {
  set names {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isBlock]} {
        lappend names [$master getName]
      }
    }
  }
  return [lsort $names]
}

# after read_db, which names the memories
proc read_corner_libraries {corner {scene ""}} {
  global corners platform sram
  lassign [dict get $corners $corner] cells memories
  set option [expr {$scene eq "" ? {} : [list -corner $scene]}]
  read_liberty {*}$option $platform/lib/$cells.lib
  foreach name [macro_names] {
    read_liberty {*}$option $sram/${name}_$memories.lib
  }
}
