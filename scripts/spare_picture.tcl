# Layout picture with the spare groups marked

source [file join [file dirname [info script]] .. flow views.tcl]

foreach lef $lef_files {
  read_lef $lef
}
read_def $::env(DEF)

# Read the names of a group's cells
set names {}
set list_file [open $::env(SPARE_CELLS)]
foreach line [split [read $list_file] \n] {
  if {[regexp {^\s*([a-z0-9_]+)\s+\S+} $line -> name]} {
    lappend names $name
  }
}
close $list_file

# Find the spare groups and their centres
set groups [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp "^spare_(.+)_([join $names |])\$" [$inst getName] -> group]} continue
  lassign [$inst getLocation] x y
  dict lappend groups $group [list $x $y]
}
if {[dict size $groups] == 0} {
  error "picture: no spare cells in $::env(DEF)"
}
puts "picture: [dict size $groups] spare groups marked"

# Show the macros and every cell dimmed, the spare cells highlighted, and a
# label at each group
set view {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Labels" visible true
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      gui::highlight_inst [$inst getName] 0
    }
  }
  set dbu [[ord::get_db_block] getDefUnits]
  dict for {group points} $groups {
    set x 0.0
    set y 0.0
    foreach point $points {
      set x [expr {$x + [lindex $point 0] / double($dbu) / [llength $points]}]
      set y [expr {$y + [lindex $point 1] / double($dbu) / [llength $points]}]
    }
    gui::add_label $x [expr {$y + 1.5}] $group center yellow $::env(LABEL_SIZE)
  }
  gui::fit
  save_image -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE)
}
gui::show $view false
