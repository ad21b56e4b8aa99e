set ::report_stage route
source [file join [file dirname [info script]] report_stage.tcl]
