set ::report_stage final
source [file join [file dirname [info script]] report_stage.tcl]
source [file join [file dirname [info script]] clock_trial.tcl]
