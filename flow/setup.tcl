# Library set-up for every stage

set results_dir $::env(RESULTS_DIR)
file mkdir $results_dir

set threads 4
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}
set_thread_count $threads

source [file join [file dirname [info script]] views.tcl]

# Read the Liberty of each corner, slow and fast unless a session names its own
set corners {slow fast}
if {[info exists ::env(FLOW_CORNERS)]} {
  set corners $::env(FLOW_CORNERS)
}
set processes {slow SS typical TT fast FF}
define_corners {*}$corners
foreach corner $corners {
  set process [dict get $processes $corner]
  foreach tag $vt_tags {
    set vt [dict get $vt_names $tag]
    foreach {group issue} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_$issue
    }
  }
  foreach sram $sram_masters {
    read_liberty -corner $corner $lib_dir/$sram.lib
  }
}
if {$design eq "sdn_top"} {
  foreach corner $corners {
    read_liberty -corner $corner $::env(PLANE_LIB_[string toupper $corner])
  }
}

# Keep repairs off the smallest cells, the clock gates and the scan flops
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

# Save a stage as database and DEF
proc save_stage {name} {
  write_db $::results_dir/$name.odb
  write_def $::results_dir/$name.def
  puts "saved $::results_dir/$name.odb"
}

# Read a saved stage with its constraints and wire values
proc load_stage {name} {
  read_db $::results_dir/$name.odb
  read_sdc $::env(SDC)
  source $::platform_dir/setRC.tcl
}
