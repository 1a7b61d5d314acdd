# Placement checks for CI

set failures 0
proc fail {message} {
    puts "check_placed: FAIL $message"
    incr ::failures
}

# Read the timing views and the placed layout.
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set log_dir [file dirname $::env(PLACED_DB)]

# Read the constraints, and fail on every warning, such as a name that matches nothing.
log_begin $log_dir/check_sdc.log
read_sdc $::env(SDC)
log_end
set warnings [regexp -all -line {^\[WARNING} [exec cat $log_dir/check_sdc.log]]
if {$warnings > 0} {
    fail "$warnings warnings while reading $::env(SDC), listed in $log_dir/check_sdc.log"
} else {
    puts "check_placed: the constraints read without warnings"
}

# Fail on unconstrained endpoints, unclocked registers and loops.
log_begin $log_dir/check_setup.log
check_setup -verbose -unconstrained_endpoints
log_end
set report [string trim [regsub -all -line {^generated-by:.*$} [exec cat $log_dir/check_setup.log] ""]]
if {$report ne ""} {
    fail "check_setup reports problems, listed in $log_dir/check_setup.log"
    puts [join [lrange [split $report "\n"] 0 20] "\n"]
} else {
    puts "check_placed: no unconstrained endpoint, unclocked register or loop"
}

# Hold every macro inside the core, on the manufacturing grid, fixed, unrotated and apart.
set core [$block getCoreArea]
set grid [expr {int(round([[ord::get_db_tech] getManufacturingGrid]))}]
if {$grid < 1} {
    set grid 1
}
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        fail "macro $name stands in [$inst getOrient]; only R0 and MY keep its pins level"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
        fail "macro $name is off the manufacturing grid"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set first [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set second [[lindex $macros $j] getBBox]
        if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] &&
            [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
            fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}
puts "check_placed: [llength $macros] macros checked"

# Every supply pin of every instance must be on a net.
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            if {$open_supplies < 10} {
                puts "  unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            }
            incr open_supplies
        }
    }
}
if {$open_supplies > 0} {
    fail "$open_supplies supply pins are on no net"
} else {
    puts "check_placed: every supply pin is on a net"
}

if {$failures > 0} {
    puts "check_placed: $failures checks failed"
    exit 1
}
puts "check_placed: all checks passed"
