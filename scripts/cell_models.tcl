# tclsh scripts/cell_models.tcl OUTPUT MODEL_FILE...
# The kit's Verilog models are written for the RVT cells only. The netlists use LVT, RVT and
# SLVT cells of the same functions, so each model is written once a flavour, and the UDPs
# that every model file repeats are written once.
set output [lindex $argv 0]
set sources [lrange $argv 1 end]
if {$output eq "" || [llength $sources] == 0} {
  puts stderr "cell models: no output or no model files"
  exit 1
}

set primitives [dict create]
set cells ""
foreach source $sources {
  if {![file readable $source]} {
    puts stderr "cell models: cannot read $source"
    exit 1
  }
  set handle [open $source]
  set inside ""
  while {[gets $handle line] >= 0} {
    if {$inside eq "" && [regexp {^\s*primitive\s+(\w+)} $line -> name]} {
      set inside $name
      set body ""
    }
    if {$inside ne ""} {
      append body $line "\n"
      if {[regexp {^\s*endprimitive} $line]} {
        if {![dict exists $primitives $inside]} {
          dict set primitives $inside $body
        }
        set inside ""
      }
      continue
    }
    append cells $line "\n"
  }
  close $handle
  if {$inside ne ""} {
    puts stderr "cell models: primitive $inside in $source has no end"
    exit 1
  }
}

set count [regexp -all -line {^\s*module\s+\w+_ASAP7_75t_R\y} $cells]
if {$count == 0} {
  puts stderr "cell models: no RVT cell modules found"
  exit 1
}

set handle [open $output w]
dict for {name body} $primitives {
  puts -nonewline $handle $body
}
foreach flavour {R L SL} {
  puts $handle "`resetall"
  puts -nonewline $handle [regsub -all {_ASAP7_75t_R\y} $cells "_ASAP7_75t_$flavour"]
}
close $handle
puts "cell models: $count cells in three flavours and [dict size $primitives] primitives in $output"
