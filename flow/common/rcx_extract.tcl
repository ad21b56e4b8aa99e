# Parasitics of a routed database by OpenROAD's own extractor, the one that sign-off runs
# The layout tool's extraction read the top's clock branches to the partition pins 1.6 to
# 8.5 ps faster at FF than sign-off did, and that decided hold at the partitions' ready pins
# (flow/common/pin_hold.tcl). The extraction rules give no via resistance, so the vias take
# the kit's own values, those of its setRC.tcl (V1 to V3 17.2, V4 and V5 11.8, V6 and V7 8.2,
# V8 6.3 ohm). RCX_LEFS names the technology, cell and macro LEF files, RCX_DEF the routed
# design and RCX_SPEF the file written.
foreach lef $::env(RCX_LEFS) {
  read_lef $lef
}
read_def $::env(RCX_DEF)
foreach {cut ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [[ord::get_db_tech] findLayer $cut] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RCX_SPEF)
