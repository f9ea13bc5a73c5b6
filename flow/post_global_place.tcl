# chains first, so the spare flops stay out of them
source [file join [file dirname [info script]] scan_chains.tcl]
source [file join [file dirname [info script]] ties.tcl]
source [file join [file dirname [info script]] spares.tcl]
