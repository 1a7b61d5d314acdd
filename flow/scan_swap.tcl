# Scan flop swap

# Every DFFHQN becomes the SDFH of its drive and Vt under the same name. Both
# give QN = !D, so the function stays, and a chain inverts at every flop. The
# masters' pins differ, so each flop is made anew rather than swapped in place.
# Flops with an asynchronous reset are the reset synchronizers and stay plain.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set plain {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
      lappend plain "[$inst getName] ($master_name)"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
puts "scan: $swapped flops swapped for scan flops"
puts "scan: [llength $plain] flops left without scan"
foreach entry $plain {
  puts "  $entry"
}
