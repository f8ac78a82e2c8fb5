source [file join [file dirname [info script]] macro_branch.tcl]
source [file join [file dirname [info script]] .. cts_repair.tcl]
