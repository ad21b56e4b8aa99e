read_db $::env(ODB_FILE)

# every layer in use is blocked over the die, so the top routes over the block on its own layers only
write_abstract_lef -bloat_occupied_layers $::env(LEF_FILE)
