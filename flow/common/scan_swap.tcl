# Every flop but the asynchronous ones becomes its scan twin of the same drive and
# Vt (DFFHQNxN to SDFHxN), with SE on scan_en. SI stays open until the chains are
# stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan swap: no scan_en net"
}

# Instances matching the level's SCAN_EXCLUDE patterns stay plain flops: the TAP and the
# reset synchronizer stages are kept out of scan.
set excluded {}
if {[info exists ::env(SCAN_EXCLUDE)]} {
  set excluded $::env(SCAN_EXCLUDE)
}

# The scan twin has two more pins, which swapMaster refuses, so each flop is
# replaced by a new instance of the same name on the same nets.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $name -> drive flavour]} {
    continue
  }
  set inst_name [$inst getName]
  set keep_plain 0
  foreach pattern $excluded {
    if {[string match $pattern $inst_name]} {
      set keep_plain 1
    }
  }
  if {$keep_plain} {
    continue
  }
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $inst_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$twin findITerm $pin] connect $net
    }
  }
  [$twin findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops"
