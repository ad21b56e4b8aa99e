foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)

# The port budgets count from the register nearest the mean clock arrival, which is picked
# here on the extracted tree, as sign-off picks it.
read_spef $::env(SPEF_FILE)

# the level's constraints in one sign-off mode, with the tree built
set ::env(SIGNOFF_MODE) $::env(HANDOFF_MODE)
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(MODE_SDC)
