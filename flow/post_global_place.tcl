# memory read data loads at their pins, then chains, then spares, so the spare flops stay out of the chains
source [file join [file dirname [info script]] capture.tcl]
source [file join [file dirname [info script]] scan_chains.tcl]
source [file join [file dirname [info script]] spares.tcl]
