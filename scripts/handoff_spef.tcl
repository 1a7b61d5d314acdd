# Hand-off parasitics

set platform_dir $::env(PLATFORM_DIR)
set odb_file $::env(HANDOFF_ODB)
set spef_file $::env(HANDOFF_SPEF)

# Take each via's resistance from the platform's RC settings, which give it in
# kilohms a cut. The technology LEF has none, and extraction would count every
# via as a short.
set via_ohms {}
set file [open $platform_dir/setRC.tcl]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
    dict set via_ohms $layer [expr {$kilohms * 1000.0}]
  }
}
close $file
if {![dict size $via_ohms]} {
  error "no via resistance in $platform_dir/setRC.tcl"
}

read_db $odb_file
set tech [ord::get_db_tech]
dict for {layer ohms} $via_ohms {
  set cut [$tech findLayer $layer]
  if {$cut eq "NULL"} {
    error "no cut layer $layer in the database"
  }
  $cut setResistance $ohms
  puts [format "spef: %s %.1f ohm a cut" $layer $ohms]
}

# Extract with the platform's rules, which hold one corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef_file
puts "spef: wrote $spef_file"
