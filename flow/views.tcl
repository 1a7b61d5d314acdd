# Cell and macro views

set platform_dir $::env(FLOW_HOME)/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
}
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set design $::env(DESIGN)

# Collect LEF files
set vt_tags {R L SL}
set vt_names {R RVT L LVT SL SLVT}
set sram_masters {fakeram7_256x34 fakeram_256x64 fakeram7_64x21}

set lef_files [list $lef_dir/asap7_tech_1x_201209.lef]
foreach tag $vt_tags {
  lappend lef_files $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach sram $sram_masters {
  lappend lef_files $lef_dir/$sram.lef
}
if {$design eq "sdn_top"} {
  lappend lef_files $::env(PLANE_LEF)
}

