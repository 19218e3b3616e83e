source [file join [file dirname [info script]] .. common abstract.tcl]
