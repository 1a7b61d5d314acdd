# ECO: release 1.0's routed database, without fill and with registers renamed

source [file join [file dirname [info script]] .. flow setup.tcl]

read_db $::env(ECO_START)
set block [ord::get_db_block]

# Take out the fill, which the ECO places again at the end
remove_fillers

# Rename the registers that take other places in release 1.1
set renamed 0
set names [open $::env(ECO_RENAMES)]
while {[gets $names line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  lassign $line old new
  set inst [$block findInst [string map {[ \\[ ] \\]} $old]]
  if {$inst eq "NULL"} {
    set inst [$block findInst $old]
  }
  if {$inst eq "NULL"} {
    error "eco: no register $old in the routed layout"
  }
  $inst rename [string map {[ \\[ ] \\]} $new]
  incr renamed
}
close $names
puts "eco: $renamed registers renamed"

write_db $results_dir/7_0_renamed.odb
write_verilog -remove_cells {DECAP* FILLER* TAPCELL*} $results_dir/7_0_renamed.v
