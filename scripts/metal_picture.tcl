# Layout picture of a metal-only change, around its changed nets

source [file join [file dirname [info script]] .. flow views.tcl]

foreach lef $lef_files {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Read the changed nets
set changed {}
set file [open $::env(CHANGED)]
foreach line [split [read $file] \n] {
  if {[llength $line] >= 2} {
    lappend changed [lindex $line 1]
  }
}
close $file

# Frame the pins of the changed nets with a margin
set x1 {}
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "picture: no net $name in $::env(DEF)"
  }
  foreach term [$net getITerms] {
    set box [[$term getInst] getBBox]
    if {$x1 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    }
    set x1 [expr {min($x1, [$box xMin])}]
    set y1 [expr {min($y1, [$box yMin])}]
    set x2 [expr {max($x2, [$box xMax])}]
    set y2 [expr {max($y2, [$box yMax])}]
  }
}
set margin [expr {$::env(MARGIN) * $dbu}]
set area [lmap value [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] \
  [expr {$y2 + $margin}]] {expr {$value / double($dbu)}}]
puts "picture: [llength $changed] changed nets in ($area) um"

# Show cells dimmed and the routing, with the changed nets and the spare cells
# that they use highlighted
set view {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Layers/M*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  foreach name $changed {
    gui::highlight_net $name 0
  }
  foreach name $changed {
    foreach term [[$block findNet $name] getITerms] {
      if {[string match spare_* [[$term getInst] getName]]} {
        gui::highlight_inst [[$term getInst] getName] 1
      }
    }
  }
  save_image -area $area -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE)
}
gui::show $view false
