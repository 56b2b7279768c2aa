# Slice abstract and timing view

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/libraries.tcl
set build_dir $::env(BUILD_DIR)
set stage [expr {[info exists ::env(ABSTRACT_SOURCE)] ? $::env(ABSTRACT_SOURCE) : "3_place"}]

# Load the slice at one corner
# Each corner has a session of its own, because a session with several
# corners gives every view the slow clock-to-output.
read_db $build_dir/$stage.odb
foreach lib $lib_files {
  read_liberty $lib
}
source $platform_dir/setRC.tcl

# Take the wires and the clock of the stage
# A routed slice is timed on its extracted wires, and one with a tree on the
# tree. PARASITICS names the extraction of the final layout that sign-off also
# makes, and the router's own extraction serves an earlier stage. The SDC is
# read after the parasitics, because its port budgets follow the mean register
# clock that they give.
set routed [expr {$stage in {5_2_route 6_final}}]
set ::clock_tree_built [expr {$stage ni {2_floorplan 3_place}}]
if {$routed && [info exists ::env(PARASITICS)]} {
  read_spef $::env(PARASITICS)
  puts "Parasitics $::env(PARASITICS)"
} elseif {$routed} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/${stage}_$corner.spef
  read_spef $build_dir/${stage}_$corner.spef
} else {
  estimate_parasitics -placement
}
read_sdc $::env(VIEW_SDC)

# Write the timing view
write_timing_model -library_name pucch_slice_$corner -cell_name pucch_slice \
  $build_dir/pucch_slice_$corner.lib
puts "Timing view $build_dir/pucch_slice_$corner.lib from $stage"

# Write the abstract once
# Every layer that the slice uses is blocked over the whole outline, so the
# top routes across a slice on M6 and M7 only.
if {$corner eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/pucch_slice.lef
  puts "Abstract $build_dir/pucch_slice.lef from $stage"
}
