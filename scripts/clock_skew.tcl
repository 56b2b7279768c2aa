# Clock skew and insertion over both levels

source [file join [file dirname [info script]] flat_design.tcl]
set parasitics $::env(PARASITICS)
puts "Clock sinks at $corner_tag, $parasitics parasitics"

if {!$::clock_tree_built} {
  puts "CLOCK SKEW FAIL: $corner_tag, no clock tree, so skew and insertion are not measured"
  exit 1
}

# Budgets in ps
set skew_limit 100.0
set insertion_limit 595.0
set arm_budget 300.0
set slice_tree_budget 230.0
set within_budget 25.0
set between_budget 10.0
set sram_lead_budget 20.0
set spine_budget 20.0

# Boundary groups and their windows against the slices' mean register clock
# Each corner has its own window, because the flops' timing, the spine's path
# allowances and the clock derate all scale with the cells.
set boundary_groups {
  tone {u_spine.u_fanout.slice_*} {Tone launch registers}
  metric {u_spine.u_sum.capture_*} {Metric capture registers}
}
set windows {
  SS {tone {-34 286}}
  FF {tone {-4 346}}
}

# Derive the metric capture window from the built slice's credit
# The slice's check of its metric outputs takes back the common-path
# pessimism (c) that its launch registers share with its reference register,
# and flat timing does not, so c counts against both metric conditions:
#   setup  0.95 off >= D_max + setup - 480 + 0.1 a + c
#   hold   1.05 off <= D_min - hold + 10 - 0.1 a - c
# Each corner lists the arm derate (0.1 a), the spine's part D_max and D_min,
# and the capture flop's setup and hold, in ps.
set metric_figures {
  SS {arm 9.5 max 200.0 min 0.0 setup 39.5 hold 6.9}
  FF {arm 6.0 max 120.0 min 0.0 setup 18.7 hold 6.1}
}
if {![info exists ::env(FIGURES)] || ![file readable $::env(FIGURES)]} {
  puts "CLOCK SKEW FAIL: $corner_tag, no slice figures, so the metric capture window is not known"
  exit 1
}
set slice_figures [read [set channel [open $::env(FIGURES)]]]
close $channel
if {![dict exists $slice_figures credit]} {
  puts "CLOCK SKEW FAIL: $corner_tag, no common-path credit in $::env(FIGURES)"
  exit 1
}
set credit [dict get $slice_figures credit]
dict with metric_figures $corner_tag {
  set metric_low [expr {ceil(($max + $setup - 480.0 + $arm + $credit) / 0.95)}]
  set metric_high [expr {floor(($min - $hold + 10.0 - $arm - $credit) / 1.05)}]
}
dict set windows $corner_tag metric [list [expr {int($metric_low)}] [expr {int($metric_high)}]]
puts [format "Metric capture window %+d to %+d ps from the slice's common-path credit of %.1f ps" \
  {*}[dict get $windows $corner_tag metric] $credit]

# Check the annotation of the clock network
# Unloaded outputs carry no parasitics and are harmless. A clock net without
# them would be timed from wire load alone, so the figures could not stand.
tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
set clock_unannotated {}
foreach {- name} [regexp -all -inline -line {^\s+(\S+)$} $annotation] {
  incr unannotated
  set pin [get_pins -quiet $name]
  if {$pin ne "" && [sta::is_clock $pin]} {
    lappend clock_unannotated $name
  }
}
puts [format "Parasitics: %d drivers without a record, %d of them on the clock network" \
  $unannotated [llength $clock_unannotated]]

# Collect the sinks
# Registers and SRAMs come from the timer, clock gates by their cell.
set sinks [all_registers -edge_triggered -clock_pins]
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  lappend sinks {*}[get_pins -of_objects $gate -filter "name == CLK"]
}

# Sort them by level, kind and group
# Spare flops and clock gates have their clock pins on spare tie-off nets
# and are no sinks. A spare that a change clocks is judged with the rest.
set groups {}
set spares 0
foreach pin $sinks {
  set name [get_full_name $pin]
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [regexp {(^|/)spare_c\d+_low_\d+$} [get_full_name $net]]} {
    incr spares
    continue
  }
  set instance [get_property $pin instance]
  set level spine
  regexp {^(u_slice\d)/} $name -> level
  set cell [get_property $instance ref_name]
  set kind register
  if {[string match fakeram* $cell]} {
    set kind sram
  } elseif {[string match ICG* $cell]} {
    set kind gate
  }
  set group [expr {$level eq "spine" ? "ordinary" : "slice"}]
  if {$level eq "spine" && $kind eq "register"} {
    foreach {key pattern label} $boundary_groups {
      if {[string match $pattern [get_full_name $instance]]} {
        set group $key
      }
    }
  }
  dict set groups $name [list $pin $level $kind $group]
}
puts "[dict size $groups] sinks, $spares spare clock pins left out"

# Measure the arrival at every sink
proc arrivals {groups} {
  set times {}
  set unclocked {}
  dict for {name entry} $groups {
    set time [get_property [lindex $entry 0] arrival_max_rise]
    if {![string is double -strict $time] || abs($time) > 1e6} {
      lappend unclocked $name
      continue
    }
    dict set times $name $time
  }
  if {[llength $unclocked] > 0} {
    puts "CLOCK SKEW FAIL: [llength $unclocked] sinks see no clock, such as [lindex $unclocked 0]"
    exit 1
  }
  return $times
}

# The slice clock pin has no timing node in the flat design, so the cells
# on the net behind it stand for it.
proc slice_pin_arrivals {slices} {
  set times {}
  foreach slice $slices {
    set first {}
    foreach pin [get_pins -of_objects [get_nets $slice/clk] -filter "direction == input"] {
      lappend first [get_property $pin arrival_max_rise]
    }
    dict set times $slice [tcl::mathfunc::min {*}$first]
  }
  return $times
}

# Take the insertion with the late derate of the constraints
set derated [arrivals $groups]
set derated_insertion [tcl::mathfunc::max {*}[dict values $derated]]

# Take the arrivals without derate
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set times [arrivals $groups]
set pin_times [slice_pin_arrivals $slices]

# Select sinks by level, kind and group, as names with their arrivals
proc select {groups times args} {
  set found {}
  dict for {name entry} $groups {
    lassign $entry pin level kind group
    set match 1
    foreach {key value} $args {
      if {![string match $value [set $key]]} {
        set match 0
      }
    }
    if {$match} {
      dict set found $name [dict get $times $name]
    }
  }
  return $found
}
proc lowest {values} {
  tcl::mathfunc::min {*}$values
}
proc highest {values} {
  tcl::mathfunc::max {*}$values
}
proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}
proc range {values} {
  if {[llength $values] == 0} {
    return "none"
  }
  format "%.0f to %.0f ps" [lowest $values] [highest $values]
}
proc offsets {values reference} {
  lmap value $values {expr {$value - $reference}}
}
proc signed_range {values} {
  format "%+.1f to %+.1f ps" [lowest $values] [highest $values]
}

# Take skew and insertion
# A clock gate's pin lies inside the tree, ahead of its own registers, so it
# counts towards insertion but not towards skew.
set ends [dict filter $times script {name time} {expr {[lindex [dict get $groups $name] 2] ne "gate"}}]
set earliest [lowest [dict values $ends]]
set latest [highest [dict values $ends]]
set insertion [highest [dict values $times]]
set skew [expr {$latest - $earliest}]

# Sum up each group
set rows {
  {Slice registers} u_slice* register *
  {Slice SRAM clock pins} u_slice* sram *
  {Slice clock gates} u_slice* gate *
  {Spine ordinary registers} spine register ordinary
  {Tone launch registers} spine register tone
  {Metric capture registers} spine register metric
  {Spine SRAM clock pins} spine sram *
  {Spine clock gates} spine gate *
}
puts ""
puts [format "%-26s %-16s %-16s %-16s %s" "Sink group" "Top tree adds" "Level adds" "Insertion" "Sinks"]
foreach {label level kind group} $rows {
  set total {}
  set top_adds {}
  set level_adds {}
  dict for {name entry} $groups {
    lassign $entry pin sink_level sink_kind sink_group
    if {![string match $level $sink_level] || $sink_kind ne $kind || ![string match $group $sink_group]} {
      continue
    }
    set time [dict get $times $name]
    lappend total $time
    if {$sink_level ne "spine"} {
      set pin_time [dict get $pin_times $sink_level]
      lappend top_adds $pin_time
      lappend level_adds [expr {$time - $pin_time}]
    }
  }
  if {[llength $total] == 0} {
    puts "CLOCK SKEW FAIL: $corner_tag, the group $label has no sinks"
    exit 1
  }
  puts [format "%-26s %-16s %-16s %-16s %d" $label \
    [expr {$level eq "spine" ? "none" : [range $top_adds]}] \
    [expr {$level eq "spine" ? "" : [range $level_adds]}] [range $total] [llength $total]]
}

# Judge each budget line
set lines {}
set missed {}
proc judge {label measured budget met {detail ""}} {
  global lines missed
  lappend lines [list $label $measured $budget [expr {$met ? "met" : "MISSED"}]]
  if {!$met} {
    lappend missed "$label, $measured against $budget$detail"
  }
}

# Each slice: top tree, own tree, spread and SRAM lead
set slice_registers {}
set slice_means {}
foreach slice $slices {
  set pin_time [dict get $pin_times $slice]
  set registers [dict values [select $groups $times level $slice kind register]]
  set srams [dict values [select $groups $times level $slice kind sram]]
  set own [concat $registers $srams]
  lappend slice_registers {*}$registers
  lappend slice_means [mean $registers]
  set tree [offsets $own $pin_time]
  set spread [expr {[highest $registers] - [lowest $registers]}]
  set with_srams [expr {[highest $own] - [lowest $own]}]
  set lead [expr {[mean $registers] - [lowest $srams]}]
  judge "Top tree to $slice clock pin" [format "%.0f ps" $pin_time] \
    [format "at most %.0f ps" $arm_budget] [expr {$pin_time <= $arm_budget}]
  judge "$slice pin to its registers and SRAMs" [range $tree] \
    [format "at most %.0f ps" $slice_tree_budget] [expr {[highest $tree] <= $slice_tree_budget}]
  judge "Spread of the registers within $slice" [format "%.0f ps" $spread] \
    [format "at most %.0f ps" $within_budget] [expr {$spread <= $within_budget}]
  puts [format "Spread within %s with its SRAM clock pins: %.1f ps, for information" $slice $with_srams]
  judge "$slice SRAMs early against its mean register" [format "%.0f ps" $lead] \
    [format "at most %.0f ps" $sram_lead_budget] [expr {$lead <= $sram_lead_budget}]
}
set between [expr {[highest $slice_means] - [lowest $slice_means]}]
judge "Spread between the slices' means" [format "%.0f ps" $between] \
  [format "at most %.0f ps" $between_budget] [expr {$between <= $between_budget}]

# Spine groups against the slices' mean register clock
set slices_mean [mean $slice_registers]
puts ""
puts [format "Slices' mean register clock %.1f ps" $slices_mean]
set spine_rows [list ordinary {Spine ordinary registers} [list kind register group ordinary]]
foreach {key pattern label} $boundary_groups {
  lappend spine_rows $key $label [list kind register group $key]
}
foreach {key label filter} $spine_rows {
  set found [select $groups $times level spine {*}$filter]
  set offset [offsets [dict values $found] $slices_mean]
  if {[dict exists $windows $corner_tag $key]} {
    lassign [dict get $windows $corner_tag $key] low high
  } else {
    set low [expr {-$spine_budget}]
    set high $spine_budget
  }
  set met [expr {[lowest $offset] >= $low && [highest $offset] <= $high}]
  set detail ""
  if {!$met} {
    set outside [dict filter $found script {name time} \
      {expr {$time - $slices_mean < $low || $time - $slices_mean > $high}}]
    set worst [lindex [lsort -real -stride 2 -index 1 -decreasing \
      [dict map {name time} $outside {expr {abs($time - $slices_mean - ($low + $high) / 2.0)}}]] 0]
    set detail [format ", %d of %d sinks outside, furthest %s at %+.1f ps" [dict size $outside] \
      [dict size $found] $worst [expr {[dict get $found $worst] - $slices_mean}]]
  }
  judge "$label against the slices' mean" [signed_range $offset] \
    [format "%+.0f to %+.0f ps" $low $high] $met $detail
}

# Spine SRAMs against the spine's own registers
set spine_registers [dict values [select $groups $times level spine kind register group ordinary]]
set spine_srams [dict values [select $groups $times level spine kind sram]]
set lead [expr {[mean $spine_registers] - [lowest $spine_srams]}]
judge "Spine SRAMs early against the spine's mean register" [format "%.0f ps" $lead] \
  [format "at most %.0f ps" $sram_lead_budget] [expr {$lead <= $sram_lead_budget}]

# Skew and insertion limits
judge "Skew over every register and SRAM" [format "%.0f ps" $skew] \
  [format "at most %.0f ps" $skew_limit] [expr {$skew <= $skew_limit}]
judge "Insertion with late derate" [format "%.0f ps" $derated_insertion] \
  [format "at most %.0f ps" $insertion_limit] [expr {$derated_insertion <= $insertion_limit}]

# Print the budget
puts ""
puts [format "%-52s %-18s %-16s %s" "Budget line at $corner_tag" Measured Budget Result]
foreach line $lines {
  puts [format "%-52s %-18s %-16s %s" {*}$line]
}
foreach {label name} [list earliest [lindex [lsort -real -stride 2 -index 1 $ends] 0] \
                           latest [lindex [lsort -real -decreasing -stride 2 -index 1 $ends] 0]] {
  puts [format "The %s register or SRAM is %s at %.0f ps" $label $name [dict get $ends $name]]
}
foreach label $missed {
  puts "Missed at $corner_tag: $label"
}

# Judge the corner
# Figures from estimated parasitics are printed but cannot pass.
set reasons {}
if {[llength $missed] > 0} {
  lappend reasons "[llength $missed] budget lines missed"
}
if {$parasitics ne "extracted"} {
  lappend reasons "parasitics estimated from placement"
}
if {[llength $clock_unannotated] > 0} {
  lappend reasons "[llength $clock_unannotated] clock nets without parasitics"
}
set verdict [expr {[llength $reasons] == 0 ? "PASS" : "FAIL"}]
puts [format "CLOCK SKEW %s: %s, skew %.0f ps over %d registers and SRAMs (limit %.0f ps), insertion %.0f ps, %.0f ps with late derate (limit %.0f ps)%s" \
  $verdict $corner_tag $skew [dict size $ends] $skew_limit $insertion $derated_insertion $insertion_limit \
  [expr {[llength $reasons] ? " ([join $reasons {, }])" : ""}]]
if {$verdict ne "PASS"} {
  exit 1
}
