# chains first, so the spare flops stay out of them
source [file join [file dirname [info script]] scan_chains.tcl]
source [file join [file dirname [info script]] ties.tcl]
source [file join [file dirname [info script]] spares.tcl]

# memory edge diodes, around which the cells are legalized
source [file join [file dirname [info script]] macro_diodes.tcl]
macro_diodes edge
macro_diodes gates
