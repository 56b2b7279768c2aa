# One scan input tied low

source [file join [file dirname [info script]] layout_edit.tcl]

# Find the first stitched scan flop by name
# Spare flops have their scan input on a tie-off net and are on no chain.
set names {}
foreach inst [$block getInsts] {
  set net [expr {[string match SDFH* [[$inst getMaster] getName]] ? [[$inst findITerm SI] getNet] : "NULL"}]
  if {$net ne "NULL" && ![regexp {^spare_c\d+_low_\d+$} [$net getName]]} {
    lappend names [$inst getName]
  }
}
if {[llength $names] == 0} {
  puts "No stitched scan flop in $::env(DATABASE)"
  exit 1
}
set flop [$block findInst [lindex [lsort $names] 0]]
set scan_in [$flop findITerm SI]
set chain_net [$scan_in getNet]
puts "Scan input [$flop getName]/SI on [$chain_net getName]"

# Drive it from a tie cell of its own
# The tie cell starts on the flop and is legalized with the routing. The chain
# net's wires are removed, since they still reach the old pin.
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] scan_fault_tie]
$tie setLocation {*}[$flop getLocation]
$tie setPlacementStatus PLACED
set low [odb::dbNet_create $block scan_fault_low]
[$tie findITerm L] connect $low
$scan_in disconnect
$scan_in connect $low
if {[$chain_net getWire] ne "NULL"} {
  odb::dbWire_destroy [$chain_net getWire]
}

finish_edit
puts "Wrote $::env(DATABASE_OUT) with [$flop getName]/SI tied low"
