# Netlist and parasitics of one level

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/libraries.tcl

read_db $::env(DATABASE)
foreach lib $lib_files {
  read_liberty $lib
}
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
puts "Exporting $::env(DATABASE)"

# Write the netlist without physical cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
puts "Wrote $::env(NETLIST_OUT)"

# Write the parasitics
# A final level takes its final extraction, which a planted fault removes
# when it damages the database, and another routed level is extracted here.
# A level without wires is estimated from its placement, which serves only
# while the layout is being developed.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[info exists ::env(SPEF_IN)] && [file exists $::env(SPEF_IN)]} {
  file copy -force $::env(SPEF_IN) $::env(SPEF_OUT)
  puts "Parasitics from $::env(SPEF_IN)"
  set kind extracted
} elseif {$routed} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $::env(SPEF_OUT)
  set kind extracted
} else {
  estimate_parasitics -placement -spef_file $::env(SPEF_OUT)
  set kind estimated
}

# Annotate the nets that the parasitics leave out
# Nets without a load, and tie nets in an estimate, get no record. Each gets
# one in which a resistor of 1 ohm joins the driver to each load, with no
# capacitance, so that the flat timing finds every net annotated.
proc spef_name {name} {
  regsub -all {[^A-Za-z0-9_]} [string map {\\ {}} $name] {\\&}
}
read_spef $::env(SPEF_OUT)
tee -quiet -variable unannotated {report_parasitic_annotation -report_unannotated}
set nets {}
foreach {- inst_name pin_name} [regexp -all -inline -line {^\s+(\S+)/(\S+)$} $unannotated] {
  set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
  if {$net ne "NULL"} {
    dict set nets $net 1
  }
}
set out [open $::env(SPEF_OUT) a]
foreach net [dict keys $nets] {
  set drivers {}
  set loads {}
  set connections {}
  foreach bterm [$net getBTerms] {
    set direction [dict get {INPUT I OUTPUT O INOUT B} [$bterm getIoType]]
    lappend connections "*P [$bterm getName] $direction"
    lappend [expr {$direction eq "I" ? "drivers" : "loads"}] [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    set pin [spef_name [[$iterm getInst] getName]]:[[$iterm getMTerm] getName]
    set direction [expr {[$iterm isOutputSignal] ? "O" : "I"}]
    lappend connections "*I $pin $direction"
    lappend [expr {$direction eq "O" ? "drivers" : "loads"}] $pin
  }
  puts $out "\n*D_NET [spef_name [$net getName]] 0\n*CONN"
  puts $out [join $connections \n]
  if {[llength $drivers] > 0 && [llength $loads] > 0} {
    puts $out "*RES"
    set index 0
    foreach load $loads {
      puts $out "[incr index] [lindex $drivers 0] $load 1"
    }
  }
  puts $out "*END"
}
close $out
puts "Added [dict size $nets] nets without wire to $::env(SPEF_OUT)"

set out [open $::env(SPEF_OUT).kind w]
puts $out $kind
close $out
puts "Wrote $::env(SPEF_OUT), $kind"
