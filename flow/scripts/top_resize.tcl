source [file join [file dirname [info script]] top_repeaters.tcl]
source [file join [file dirname [info script]] fanout_tree.tcl]
