# Fill, final database and reports

set flow_dir [file dirname [file normalize [info script]]]
set design $::env(DESIGN)
source $flow_dir/settings_[dict get {pucch_slice slice pucch_rx top} $design].tcl
set build_dir $::env(BUILD_DIR)
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
file mkdir $build_dir/reports

# Load the routed level at both corners
foreach corner_name {slow fast} {
  set ::env(CORNER) $corner_name
  source $flow_dir/libraries.tcl
  dict set corner_libs $corner_name $lib_files
}
unset ::env(CORNER)
define_corners {*}[dict keys $corner_libs]
dict for {corner_name libs} $corner_libs {
  foreach lib $libs {
    read_liberty -corner $corner_name $lib
  }
}
# The slice's clock ECO follows its detailed routing; the top has none.
read_db $build_dir/[expr {[info exists ::env(ROUTED_STAGE)] ? $::env(ROUTED_STAGE) : "5_2_route"}].odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Fill the rows
filler_placement $fill_cells
global_connect
check_placement

# Write the final views
# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells $fill_cells $build_dir/6_final.v

# Extract the wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
read_spef $build_dir/6_final.spef

# Time the level on its tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
write_sdc $build_dir/6_final.sdc
foreach corner_name [dict keys $corner_libs] {
  puts "Corner $corner_name"
  report_checks -path_delay max -scenes $corner_name -format full_clock_expanded -group_path_count 1
  report_checks -path_delay min -scenes $corner_name -format full_clock_expanded -group_path_count 1
  report_checks -path_delay max -scenes $corner_name -format end -group_path_count 5
  report_checks -path_delay min -scenes $corner_name -format end -group_path_count 5
}
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_clock_skew
report_clock_skew -hold
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Count cells and hold buffers
set cell_area 0.0
set cells 0
set slvt 0
set hold_buffers 0
set hold_area 0.0
set spares 0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match spare_c* [$inst getName]]} {
    incr spares
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    continue
  }
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
    set hold_area [expr {$hold_area + $area}]
  }
}
puts [format "Cells: %d, %.1f um2, SLVT share %.1f %%" $cells $cell_area [expr {100.0 * $slvt / $cells}]]
puts [format "Spare cells: %d, %.1f um2, apart from the cells above" $spares $spare_area]
puts [format "Hold buffers: %d cells, %.1f um2, %.2f %% of the cell area" \
  $hold_buffers $hold_area [expr {100.0 * $hold_area / $cell_area}]]

# Measure the clock at each corner
# Arrivals are taken without derates, for the registers and the macro clock
# pins apart. They count from the clock source, so they include the delay of
# the driver that the SDC puts on the clock port.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
foreach lib_cell [get_lib_cells -quiet */fakeram*] {
  set_timing_derate -early 1.0 -cell_delay $lib_cell
  set_timing_derate -late 1.0 -cell_delay $lib_cell
}
proc rise_arrival {pin corner} {
  tee -quiet -variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  return $late
}
foreach corner_name [dict keys $corner_libs] {
  set groups [dict create registers {} macros {}]
  foreach pin [all_registers -clock_pins] {
    set inst [$block findInst [get_full_name [$pin instance]]]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set arrival [rise_arrival $pin $corner_name]
    if {$arrival ne ""} {
      dict lappend groups [expr {[[$inst getMaster] isBlock] ? "macros" : "registers"}] $arrival
    }
  }
  dict for {group arrivals} $groups {
    if {[llength $arrivals] == 0} {
      continue
    }
    set arrivals [lsort -real $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts [format "Clock at %s %s: %d pins, %.1f to %.1f ps, mean %.1f ps, spread %.1f ps" \
      $corner_name $group [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] $mean \
      [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
  }
}
