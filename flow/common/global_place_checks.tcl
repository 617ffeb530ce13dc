set ::place_checks_global 1
source [file join [file dirname [info script]] place_checks.tcl]
