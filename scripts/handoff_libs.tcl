# Cell and SRAM views for the hand-off scripts in sta

# Read the cells of one corner, ps and fF first, then the SRAMs. With a
# scene name they are read into that scene alone.
proc read_corner_libs {platform_dir corner {scene ""}} {
  set option [expr {$scene eq "" ? {} : [list -corner $scene]}]
  set process [dict get {slow SS typical TT fast FF} $corner]
  set lib_dir $platform_dir/lib/NLDM
  foreach vt {RVT LVT SLVT} {
    foreach {group issue} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
      set file $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_$issue
      if {![file isfile $file]} {
        error "missing cell library $file"
      }
      read_liberty {*}$option $file
    }
  }
  foreach sram {fakeram7_256x34 fakeram_256x64 fakeram7_64x21} {
    read_liberty {*}$option $lib_dir/$sram.lib
  }
}

# Stop on a missing input file
proc require_files {args} {
  foreach file $args {
    if {![file isfile $file]} {
      error "missing $file"
    }
  }
}
