# Cell counts by unit

set design $::env(DESIGN)
set out $::env(OUT_DIR)
file mkdir $out

# Read the slow-corner libraries as the level's synthesis does
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
set_dont_use $::env(DONT_USE_CELLS)

# Read the sources
set boxes {}
foreach module $::env(BLACKBOXES) {
  lappend boxes -blackbox $module
}
read_rtl -top $design {*}$boxes {*}$::env(RTL_FILES)
set_reset_inputs rst_n

# Keep every unit, optimised across its borders
# The cells are grouped back into the modules, so the counts add up to close
# to the flat netlist of the level.
set_keep_hierarchy -all -across
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
if {[info exists ::env(LEAK_PRICE)] && $::env(LEAK_PRICE) ne ""} {
  set_layout_estimate -figures [list leak_price $::env(LEAK_PRICE)]
}
set_thread_count $::env(THREADS)
read_sdc -read_dir $::env(SDC_READ_DIR) $::env(SDC_FILE)

# Build and count
synthesize
report_cell_usage > $out/$design.cells.txt
write_netlist $out/$design.v
puts "unit sizes of $design: $out/$design.cells.txt"
