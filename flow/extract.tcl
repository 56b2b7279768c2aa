# Extraction of a routed level

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/libraries.tcl

# Read the layout
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Set the via resistances
# The technology LEF gives the cut layers no resistance, so each takes the
# platform's figure, which is in kilohms.
set rc_file [open $platform_dir/setRC.tcl]
set vias 0
foreach line [split [read $rc_file] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
    incr vias
  }
}
close $rc_file
if {$vias == 0} {
  error "no via resistance in $platform_dir/setRC.tcl"
}
puts "Resistance of $vias via layers from $platform_dir/setRC.tcl"

# Extract the wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF_OUT)
puts "Wrote $::env(SPEF_OUT)"
