foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)

# constraints without input drivers
# The driving cell of the clock port would be counted into every arc of the view
# and hide hold at the top, so the view is written from a copy without it.
set source [open $::env(LEVEL_SDC)]
set copy [open $::env(VIEW_SDC) w]
foreach line [split [read $source] \n] {
  if {![string match "set_driving_cell *" [string trim $line]]} {
    puts $copy $line
  }
}
close $source
close $copy

read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

write_timing_model -library_name $::env(DESIGN_NAME)_$::env(VIEW_CORNER) $::env(LIB_FILE)
