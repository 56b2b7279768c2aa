# Boundary paths against the slice budgets

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/libraries.tcl
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
set trunk_end clock_trunk_buffer_1/Y
set derate 0.05

# Read the slice budgets
# The figures are the port delays of the slice's own constraints.
proc budget {text command direction group} {
  set pattern [format {(?n)^\s*%s\s+\{\*\}\$outside\s+-%s\s+(-?[0-9.]+)\s+\$%s\s*$} $command $direction $group]
  if {![regexp $pattern $text -> value]} {
    puts "BOUNDARY BUDGET FAIL: no $command -$direction on \$$group in $::env(BUDGET_SDC)"
    exit 1
  }
  return $value
}
set file [open $::env(BUDGET_SDC)]
set text [read $file]
close $file
set tone_max [budget $text set_input_delay max tones]
set tone_min [budget $text set_input_delay min tones]
set metric_max [budget $text set_output_delay max metrics]
set metric_min [budget $text set_output_delay min metrics]
puts "Budgets from $::env(BUDGET_SDC): tones $tone_min to $tone_max ps, metrics $metric_min to $metric_max ps"

# Read the slice figures
set file [open $::env(FIGURES)]
set figures [read $file]
close $file
set mean_latency [dict get $figures mean_latency]
set credit [dict get $figures credit]
puts [format "Slice: mean register %.1f ps from its pin, common-path credit %.1f ps" $mean_latency $credit]

# Load the routed top at one corner
# The slices are their timing views, as in the top's own sign-off run.
read_db $::env(TOP_DATABASE)
foreach lib $lib_files {
  read_liberty $lib
}
read_spef $::env(TOP_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Find the boundary pins and registers
set tone_pins {}
set metric_pins {}
foreach slice $slices {
  lappend tone_pins {*}[get_pins $slice/tone_*] {*}[get_pins $slice/rst_n]
  lappend metric_pins {*}[get_pins $slice/pm_*]
}
set tone_registers [get_cells u_spine.u_fanout.slice_*]
set metric_registers [get_cells u_spine.u_sum.capture_*]
puts [format "%d tone pins from %d launch registers, %d metric pins to %d capture registers" \
  [llength $tone_pins] [llength $tone_registers] [llength $metric_pins] [llength $metric_registers]]

# Split one path at the slice pin
# Gives the arrival at the path's first data point, at the slice pin and at its
# end, and the check's own time (setup or hold). A register's path starts at its
# output, so its clock arrival is taken from the clock pin.
proc split_path {end pins} {
  set points [get_property $end points]
  set first [get_property [lindex $points 0] arrival]
  set at_pin ""
  foreach point $points {
    if {[lsearch -exact $pins [get_full_name [get_property $point pin]]] >= 0} {
      set at_pin [get_property $point arrival]
    }
  }
  set last [get_property [lindex $points end] arrival]
  list $first $at_pin $last [expr {[$end margin] * 1e12}]
}
set tone_names [lmap pin $tone_pins {get_full_name $pin}]
set metric_names [lmap pin $metric_pins {get_full_name $pin}]

# Measure the spine's part of each path
# A tone path's part runs from its launch register's clock pin to the slice
# pin, a metric path's from the slice pin to its capture register's data pin.
set parts {}
set slacks {}
proc keep_slack {kind delay end} {
  upvar slacks slacks
  set slack [get_property $end slack]
  if {![dict exists $slacks "$kind $delay"] || $slack < [dict get $slacks "$kind $delay"]} {
    dict set slacks "$kind $delay" $slack
  }
}
foreach register $tone_registers {
  set name [get_full_name $register]
  foreach delay {max min} {
    set ends [find_timing_paths -from [get_pins $name/CLK] -through $tone_pins -path_delay $delay \
      -group_path_count 1]
    if {[llength $ends] == 0} {
      puts "BOUNDARY BUDGET FAIL: no $delay path from $name to a slice"
      exit 1
    }
    lassign [split_path [lindex $ends 0] $tone_names] first at_pin last check
    if {$at_pin eq ""} {
      puts "BOUNDARY BUDGET FAIL: the $delay path from $name passes no tone pin"
      exit 1
    }
    set launch [get_property [get_pins $name/CLK] arrival_${delay}_rise]
    dict set parts tone $name $delay [expr {$at_pin - $launch}]
    keep_slack tone $delay [lindex $ends 0]
  }
}
foreach register $metric_registers {
  set name [get_full_name $register]
  foreach delay {max min} {
    set ends [find_timing_paths -to [get_pins $name/D] -through $metric_pins -path_delay $delay \
      -group_path_count 1]
    if {[llength $ends] == 0} {
      puts "BOUNDARY BUDGET FAIL: no $delay path from a slice to $name"
      exit 1
    }
    lassign [split_path [lindex $ends 0] $metric_names] first at_pin last check
    if {$at_pin eq ""} {
      puts "BOUNDARY BUDGET FAIL: the $delay path to $name passes no metric pin"
      exit 1
    }
    dict set parts metric $name $delay [expr {$last - $at_pin}]
    keep_slack metric $delay [lindex $ends 0]
    dict set parts metric $name [dict get {max setup min hold} $delay] $check
  }
}

# Take the clock arrivals without derate
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set pin_times [lmap slice $slices {get_property [get_pins $slice/clk] arrival_max_rise}]
set trunk [get_property [get_pins $trunk_end] arrival_max_rise]
set mean [expr {[tcl::mathop::+ {*}$pin_times] / double([llength $pin_times]) + $mean_latency}]
set arm [expr {[tcl::mathfunc::max {*}$pin_times] - $trunk}]
set arm_derate [expr {2 * $derate * $arm}]
puts [format "Slices' mean register clock %.1f ps, arm %.1f ps from the trunk end (%.1f ps with derate)" \
  $mean $arm $arm_derate]

# Judge each path
# The conditions are those of the specification's slice boundary, each path at
# its own register's offset from the slices' mean.
set worst {}
set missed {}
set counts {}
proc judge {kind condition name margin} {
  upvar worst worst missed missed counts counts
  dict incr counts "$kind $condition"
  if {![dict exists $worst "$kind $condition"] || $margin < [lindex [dict get $worst "$kind $condition"] 1]} {
    dict set worst "$kind $condition" [list $name $margin]
  }
  if {$margin < 0} {
    dict lappend missed "$kind $condition" $name
  }
}
dict for {name part} [dict get $parts tone] {
  set offset [expr {[get_property [get_pins $name/CLK] arrival_max_rise] - $mean}]
  judge tone setup $name [expr {$tone_max - [dict get $part max] - $arm_derate - (1 + $derate) * $offset}]
  judge tone hold $name [expr {(1 - $derate) * $offset + [dict get $part min] - $arm_derate - $tone_min}]
}
dict for {name part} [dict get $parts metric] {
  set offset [expr {[get_property [get_pins $name/CLK] arrival_max_rise] - $mean}]
  set share [expr {[dict get $part max] + [dict get $part setup] + $arm_derate + $credit - (1 - $derate) * $offset}]
  judge metric setup $name [expr {$metric_max - $share}]
  judge metric hold $name [expr {[dict get $part min] - [dict get $part hold] - $metric_min - $arm_derate - $credit \
    - (1 + $derate) * $offset}]
}

# Report
puts ""
puts [format "%-16s %6s %7s %10s  %s" Condition Paths Missed "Least" "at"]
foreach key {{tone setup} {tone hold} {metric setup} {metric hold}} {
  lassign [dict get $worst $key] name margin
  set count [expr {[dict exists $missed $key] ? [llength [dict get $missed $key]] : 0}]
  puts [format "%-16s %6d %7d %8.1f ps  %s" $key [dict get $counts $key] $count $margin $name]
}
set spread {}
foreach kind {tone metric} {
  set values [lmap {name part} [dict get $parts $kind] {dict get $part max}]
  lappend spread [format "%s part %.1f to %.1f ps" $kind [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
puts "Spine's part with derate: [join $spread {, }]"
puts [format "Worst slack through the slice pins: tone setup %.1f ps, hold %.1f ps; metric setup %.1f ps, hold %.1f ps" \
  [dict get $slacks "tone max"] [dict get $slacks "tone min"] [dict get $slacks "metric max"] [dict get $slacks "metric min"]]
set total 0
dict for {key names} $missed {
  incr total [llength $names]
}
if {$total > 0} {
  puts "BOUNDARY BUDGET FAIL: $::env(CORNER), $total paths outside their budget"
  exit 1
}
puts "BOUNDARY BUDGET PASS: $::env(CORNER), every boundary path within its budget"
