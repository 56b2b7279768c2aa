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
source $flow_dir/via_resistance.tcl

# Extract the wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF_OUT)
puts "Wrote $::env(SPEF_OUT)"
