# Cell counts by unit, with named modules kept whole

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

# Keep every unit, and the named modules with their borders
# Modules without registers vanish into their parents under -across. Naming
# them keeps their borders, so logic no longer merges across them and the
# count can come out a little higher than in the plain unit build.
set_keep_hierarchy -all -across {*}$::env(KEEP_MODULES)
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_thread_count $::env(THREADS)
read_sdc -read_dir $::env(SDC_READ_DIR) $::env(SDC_FILE)

# Build and count
synthesize
report_cell_usage > $out/$design.cells.txt
write_netlist $out/$design.v
puts "unit sizes of $design with [join $::env(KEEP_MODULES) {, }] kept: $out/$design.cells.txt"
