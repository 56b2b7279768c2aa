# Flat timing of both levels

source [file join [file dirname [info script]] flat_design.tcl]
set mode $::env(MODE)
set parasitics $::env(PARASITICS)
puts "Mode $mode, $parasitics parasitics"

# Time the whole receiver
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
puts [format "Setup WNS %.1f ps, TNS %.1f ps" $setup_wns $setup_tns]
puts [format "Hold WNS %.1f ps, TNS %.1f ps" $hold_wns $hold_tns]
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1

# Write the worst path of the binding check in full
# Setup binds at the slow corner and hold at the fast one.
if {[info exists ::env(WORST_PATH_REPORT)]} {
  set worst_delay [expr {$corner eq "slow" ? "max" : "min"}]
  set worst_check [dict get {max setup min hold} $worst_delay]
  report_checks -path_delay $worst_delay -group_path_count 1 -format full_clock_expanded \
    -fields {fanout capacitance slew input_pin} -digits 1 > $::env(WORST_PATH_REPORT)
  puts "Worst $worst_check path in full in $::env(WORST_PATH_REPORT)"
}

# Time the slice boundary
# Each group of slice pins is timed on its own, so that the scan paths, which
# are also timed in func, do not hide the tone and metric paths.
set groups {
  {tone and reset pins} {tone_* rst_n}
  {metric pins} {pm_*}
  {scan input pins} {scan_en scan_in*}
  {scan output pins} {scan_out*}
}
foreach {label patterns} $groups {
  set pins {}
  foreach slice $slices {
    foreach pattern $patterns {
      lappend pins {*}[get_pins $slice/$pattern]
    }
  }
  foreach delay {max min} {
    set check [dict get {max setup min hold} $delay]
    set ends [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
      puts "No $check path through the slices' $label"
      continue
    }
    set end [lindex $ends 0]
    puts [format "Worst %s path through the slices' %s: %.1f ps, %s to %s" $check $label \
      [get_property $end slack] [get_full_name [get_property $end startpoint]] \
      [get_full_name [get_property $end endpoint]]]
    report_checks -through $pins -path_delay $delay -group_path_count 1 -format full_clock_expanded -digits 1
  }
}

# Judge the corner
# Figures from estimated parasitics or ideal clocks are printed but cannot
# pass, because the target is timing of the extracted layout.
set met [expr {$setup_wns >= 0 && $hold_wns >= 0}]
set final [expr {$parasitics eq "extracted" && $::clock_tree_built}]
set verdict [expr {$met && $final ? "PASS" : "FAIL"}]
set reasons {}
if {!$met} {
  lappend reasons "slack missed"
}
if {$parasitics ne "extracted"} {
  lappend reasons "parasitics estimated from placement"
}
if {!$::clock_tree_built} {
  lappend reasons "no clock tree, clocks ideal"
}
puts [format "FLAT TIMING %s: %s %s, setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps%s" \
  $verdict $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns \
  [expr {[llength $reasons] ? " ([join $reasons {, }])" : ""}]]
if {$verdict ne "PASS"} {
  exit 1
}
