# Hand-off constraints as plain SDC

# Run with OpenROAD's sta, which is what the chip's timer will be, so that the
# reference pins are registers that it clocks in every mode.
source [file join [file dirname [info script]] handoff_libs.tcl]
set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set sdc_out $::env(HANDOFF_SDC)
require_files $::env(HANDOFF_NETLIST) $::env(HANDOFF_SPEF) $::env(HANDOFF_SDC_ORIGINAL)

# Load the three corners together, so that the reference pin which the port
# budgets name is the register nearest the mean clock arrival at every corner
set corners {slow typical fast}
define_corners {*}$corners
foreach corner $corners {
  read_corner_libs $::env(PLATFORM_DIR) $corner $corner
  if {$level eq "sdn_top"} {
    set plane_lib [string map [list CORNER $corner] $::env(HANDOFF_PLANE_LIB)]
    require_files $plane_lib
    read_liberty -corner $corner $plane_lib
  }
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $level
foreach corner $corners {
  read_spef -corner $corner $::env(HANDOFF_SPEF)
}

# Read the mode's constraints as sign-off does, behind the built trees. The
# mode variable holds scan_en at its constant, which the flow leaves free.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC_ORIGINAL)
set_propagated_clock [all_clocks]

# Write every constraint out with its numbers, and nothing sourced
file mkdir [file dirname $sdc_out]
write_sdc -no_timestamp -digits 4 $sdc_out

# Take the library name off the driving cells. The writer names the first
# corner's, and each corner must find its own buffer.
set file [open $sdc_out]
set text [read $file]
close $file
set count [regsub -all -line {^(set_driving_cell.*) -library \S+} $text {\1} text]
set file [open $sdc_out w]
puts -nonewline $file $text
close $file
puts "sdc: wrote $sdc_out from $::env(HANDOFF_SDC_ORIGINAL), mode $mode, $count driving cells made corner-free"
foreach clock {clk ring_clk} {
  foreach corner $corners {
    puts [format "sdc: %s %s %s mean arrival %.1f ps" $mode $clock $corner [mean_clock_arrival $clock $corner]]
  }
}
