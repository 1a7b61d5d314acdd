# Partition ECO: power recovery on cells off the clock network

source [file join [file dirname [info script]] .. flow setup.tcl]
source $::env(ECO_HOOKS)

read_db $results_dir/8_2_route.odb
if {!$::env(POWER_RECOVER)} {
  puts "power: recovery left out, the routed partition passes on unchanged"
  save_stage 5_3_route
  exit
}
error "power: recovery is not written yet"
