# Slice figures for the boundary budget

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/libraries.tcl

# Load the routed slice at one corner
read_db $::env(SLICE_DATABASE)
foreach lib $lib_files {
  read_liberty $lib
}
read_spef $::env(SLICE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Find the reference register of the port budgets
# The budgets count from the clock at the register that the constraints take
# as the mean. Its arrival without derate is the slice's share of m. The view
# constraints have no clock driver, as the top drives the pin with a tree
# buffer.
source $::env(SIGNOFF_DIR)/sdc.tcl
set reference [at_mean_arrival clk]
set index [lsearch -exact $reference -reference_pin]
if {$index < 0} {
  puts "BOUNDARY SLICE FAIL: no reference register in '$reference'"
  exit 1
}
set reference_pin [lindex $reference [expr {$index + 1}]]
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set port_time [get_property [get_ports clk] arrival_max_rise]
set mean_latency [expr {[get_property $reference_pin arrival_max_rise] - $port_time}]
puts [format "Reference register %s, clock %.1f ps from the slice pin" [get_full_name $reference_pin] $mean_latency]

# Take the common-path credit of the metric outputs
# The slice's own output check removes the pessimism of the clock path that its
# launch register shares with the reference register. Flat timing gives no such
# credit, so the largest one is charged to the spine's part. It is taken with
# the sign-off constraints, whose clock driver lengthens the shared path.
read_sdc $::env(CREDIT_SDC)
set credit 0.0
set ports 0
foreach port [get_ports pm_*] {
  tee -quiet -variable text [list report_checks -to $port -path_delay max -format full_clock_expanded -digits 3]
  if {![regexp {([-0-9.]+)\s+[-0-9.]+\s+clock reconvergence pessimism} $text -> value]} {
    set value 0.0
  }
  if {![regexp {data arrival time} $text]} {
    puts "BOUNDARY SLICE FAIL: no path to [get_full_name $port]"
    exit 1
  }
  set credit [expr {max($credit, $value)}]
  incr ports
}
puts [format "Common-path credit up to %.1f ps over %d metric outputs" $credit $ports]

set out [open $::env(FIGURES_OUT) w]
puts $out [list mean_latency $mean_latency credit $credit]
close $out
puts "BOUNDARY SLICE DONE: $::env(FIGURES_OUT)"
