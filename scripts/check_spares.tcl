# Spare cell check

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
set plan_file $flow_dir/spare_plan.tcl
source $flow_dir/libraries.tcl
source $flow_dir/settings_[dict get {pucch_slice slice pucch_rx top} $design].tcl
source $plan_file

# Record results
set passed 0
set failed 0
proc result {name ok detail} {
  global passed failed design
  if {$ok} {
    incr passed
    puts "check-spares: PASS $design $name: $detail"
  } else {
    incr failed
    puts "check-spares: FAIL $design $name: $detail"
  }
}
proc faults {items} {
  set count [llength $items]
  if {$count == 0} {
    return "no faults"
  }
  return "$count [expr {$count == 1 ? "fault" : "faults"}]: [join [lrange $items 0 4] {; }]"
}
proc um {value} {
  expr {double($value) / [[ord::get_db_block] getDefUnits]}
}
proc area_um2 {master} {
  expr {[um [$master getWidth]] * [um [$master getHeight]]}
}
proc net_name {net} {
  expr {$net eq "NULL" ? "no net" : [$net getName]}
}
proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Read the layout
# A missing or foreign database fails here, before any figure is taken.
set layout $::env(LAYOUT)
if {![file isfile $layout]} {
  puts "check-spares: FAIL $design database: $layout is missing"
  exit 1
}
puts "check-spares: $design reading $layout"
read_db $layout
set block [ord::get_db_block]
if {[$block getName] ne $design} {
  puts "check-spares: FAIL $design database: $layout holds [$block getName]"
  exit 1
}
puts "check-spares: $design plan $plan_file, pitch $spare_pitch um,\
  $spare_tieoffs x $spare_tieoff a cluster, reach $spare_distance_max um"

# Sort the instances
set planned {}
foreach {kind cell count} $spare_mix {
  dict set planned $kind [list $cell $count]
}
dict set planned tieoff [list $spare_tieoff $spare_tieoffs]
set clusters {}
set spares {}
set logic {}
set logic_area 0.0
set spare_area 0.0
set strays {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[string match spare_c* $name]} {
    if {![regexp {^spare_c(\d+)_(\w+)_(\d+)$} $name -> number kind index] || ![dict exists $planned $kind]} {
      lappend strays $name
      continue
    }
    dict lappend clusters $number [list $kind $index $inst]
    lappend spares $inst
    set spare_area [expr {$spare_area + [area_um2 $master]}]
    continue
  }
  if {[$master isBlock] || ![string match CORE* [$master getType]] \
      || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} \
      || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    continue
  }
  lappend logic $inst
  set logic_area [expr {$logic_area + [area_um2 $master]}]
}
set numbers [lsort -integer [lmap number [dict keys $clusters] {scan $number %d}]]
puts "check-spares: $design [llength $spares] spare cells in [dict size $clusters] clusters,\
  [llength $logic] logic cells"

# Check the clusters
# Clusters are numbered from c00 without a gap, so a cluster that is gone
# shows as a missing number.
set incomplete {}
set kind_counts {}
foreach number [lsort [dict keys $clusters]] {
  set found {}
  foreach member [dict get $clusters $number] {
    lassign $member kind index inst
    dict lappend found $kind $index
    dict incr kind_counts $kind
    set cell [lindex [dict get $planned $kind] 0]
    if {[[$inst getMaster] getName] ne $cell} {
      lappend incomplete "[$inst getName] is [[$inst getMaster] getName], planned $cell"
    }
  }
  dict for {kind plan} $planned {
    set indices [expr {[dict exists $found $kind] ? [lsort -integer [dict get $found $kind]] : {}}]
    set want {}
    for {set index 0} {$index < [lindex $plan 1]} {incr index} {
      lappend want $index
    }
    if {$indices ne $want} {
      lappend incomplete "spare_c${number} has $kind [expr {$indices eq {} ? "none" : $indices}], planned $want"
    }
  }
}
set missing {}
if {[llength $numbers] > 0} {
  for {set number 0} {$number <= [lindex $numbers end]} {incr number} {
    if {$number ni $numbers} {
      lappend missing [format c%02d $number]
    }
  }
}
foreach name $strays {
  lappend incomplete "$name is not in the plan"
}
result clusters [expr {[llength $numbers] > 0 && [llength $missing] == 0}] \
  "[llength $numbers] clusters[expr {[llength $numbers] ? [format ", c%02d to c%02d" [lindex $numbers 0] [lindex $numbers end]] : ""}],\
  [expr {[llength $missing] ? "missing [join $missing {, }]" : "none missing"}]"
puts "check-spares: $design cells by kind: [join [lmap {kind count} $kind_counts {list $kind $count}] {, }]"
result mix [expr {[llength $numbers] > 0 && [llength $incomplete] == 0}] [faults $incomplete]

# Check the tie-offs
# Each input goes to a net driven by a tie-off of its own cluster, and the
# tie nets carry nothing but that cluster's spare inputs.
set tie_faults {}
set float_faults {}
set tie_nets {}
set most_loads 0
foreach number [lsort [dict keys $clusters]] {
  foreach member [dict get $clusters $number] {
    lassign $member kind index inst
    if {$kind eq "tieoff"} {
      set outputs [lmap iterm [$inst getITerms] {expr {[$iterm getIoType] eq "OUTPUT" ? $iterm : [continue]}}]
      set net [[lindex $outputs 0] getNet]
      if {$net eq "NULL" || [$net getName] ne "spare_c${number}_low_$index"} {
        lappend tie_faults "[$inst getName] drives [net_name $net], planned spare_c${number}_low_$index"
      }
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend float_faults "[pin_name $iterm] floats, no net"
        continue
      }
      set drivers [lmap pin [$net getITerms] {expr {[$pin getIoType] eq "OUTPUT" ? $pin : [continue]}}]
      set ports [lmap port [$net getBTerms] {expr {[$port getIoType] eq "INPUT" ? $port : [continue]}}]
      if {[llength $drivers] + [llength $ports] == 0} {
        lappend float_faults "[pin_name $iterm] floats, [$net getName] has no driver"
        continue
      }
      set own [lmap pin $drivers {expr {[string match spare_c${number}_tieoff_* [[$pin getInst] getName]] ? $pin : [continue]}}]
      if {[llength $own] != 1 || [llength $drivers] + [llength $ports] != 1} {
        lappend tie_faults "[pin_name $iterm] is on [$net getName], driven by\
          [join [concat [lmap pin $drivers {pin_name $pin}] [lmap port $ports {$port getName}]] {, }]"
        continue
      }
      dict set tie_nets [$net getName] $number
    }
  }
}
set foreign {}
dict for {name number} $tie_nets {
  set net [$block findNet $name]
  set loads 0
  foreach iterm [$net getITerms] {
    set owner [[$iterm getInst] getName]
    if {![string match spare_c${number}_* $owner]} {
      lappend foreign "[pin_name $iterm] on $name"
    } elseif {[$iterm getIoType] eq "INPUT"} {
      incr loads
    }
  }
  foreach port [$net getBTerms] {
    lappend foreign "port [$port getName] on $name"
  }
  set most_loads [expr {max($most_loads, $loads)}]
}
set cluster_inputs 0
foreach {kind cell count} $spare_mix {
  set master [[ord::get_db] findMaster $cell]
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
      incr cluster_inputs $count
    }
  }
}
set load_limit [expr {($cluster_inputs + $spare_tieoffs - 1) / $spare_tieoffs}]
result tie_offs [expr {[llength $numbers] > 0 && [llength $tie_faults] == 0 && $most_loads <= $load_limit}] \
  "[dict size $tie_nets] tie nets, at most $most_loads inputs on one, limit $load_limit, [faults $tie_faults]"
result floating_inputs [expr {[llength $numbers] > 0 && [llength $float_faults] == 0}] [faults $float_faults]

# Check the outputs
set drives {}
foreach inst $spares {
  if {[string match spare_c*_tieoff_* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ni {OUTPUT INOUT} || [$iterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
      lappend drives "[pin_name $iterm] drives [$net getName]"
    }
  }
}
result open_outputs [expr {[llength $spares] > 0 && [llength $drives] == 0}] [faults $drives]

# Check that no repair touched them
set touchable {}
set loose {}
set statuses {}
foreach inst $spares {
  dict incr statuses [$inst getPlacementStatus]
  if {![$inst isDoNotTouch]} {
    lappend touchable [$inst getName]
  }
  if {![$inst isFixed]} {
    lappend loose "[$inst getName] [$inst getPlacementStatus]"
  }
}
foreach net [$block getNets] {
  if {[string match spare_c*_low_* [$net getName]] && ![$net isDoNotTouch]} {
    lappend touchable [$net getName]
  }
}
result dont_touch [expr {[llength $spares] > 0 && [llength $touchable] == 0}] \
  "[llength $spares] cells and [dict size $tie_nets] tie nets, [faults $touchable]"
result fixed [expr {[llength $spares] > 0 && [llength $loose] == 0}] \
  "[join [lmap {status count} $statuses {list $count $status}] {, }], [faults $loose]"
result tie_net_cells [expr {[dict size $tie_nets] > 0 && [llength $foreign] == 0}] [faults $foreign]

# Measure the reach
# Every logic cell should have a spare of every kind within the reach,
# measured between cell centres along x and y.
proc centre {inst} {
  set box [$inst getBBox]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set sites {}
foreach inst $spares {
  regexp {^spare_c\d+_(\w+)_\d+$} [$inst getName] -> kind
  if {$kind ne "tieoff"} {
    dict lappend sites $kind [centre $inst]
  }
}
set logic_centres [lmap inst $logic {centre $inst}]
set worst_kind {}
set worst_cell {}
set worst -1.0
set far_kinds {}
dict for {kind places} $sites {
  set kind_worst -1.0
  set kind_cell {}
  foreach inst $logic place $logic_centres {
    lassign $place x y
    set nearest 1e9
    foreach site $places {
      lassign $site sx sy
      set distance [expr {abs($x - $sx) + abs($y - $sy)}]
      if {$distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $kind_worst} {
      set kind_worst $nearest
      set kind_cell $inst
    }
  }
  if {$kind_worst > $spare_distance_max} {
    lappend far_kinds [format "%s %.1f um" $kind $kind_worst]
  }
  if {$kind_worst > $worst} {
    set worst $kind_worst
    set worst_kind $kind
    set worst_cell $kind_cell
  }
}
set kinds_placed [dict size $sites]
set kinds_planned [expr {[llength $spare_mix] / 3}]
if {$worst_cell eq "" || $kinds_placed != $kinds_planned} {
  result reach 0 "$kinds_placed of $kinds_planned kinds placed, [llength $logic] logic cells, no distance measured"
} else {
  result reach [expr {[llength $far_kinds] == 0}] [format "worst %s, %.1f um from %s (%s), limit %.1f um, %s" \
    $worst_kind $worst [$worst_cell getName] [[$worst_cell getMaster] getName] $spare_distance_max \
    [expr {[llength $far_kinds] ? "beyond: [join $far_kinds {, }]" : "every kind within"}]]
}

# Compare the area with the logic
# The plan asks for about 2 % of the logic area.
set share_min 1.0
set share_max 3.0
if {$logic_area > 0} {
  set share [expr {100.0 * $spare_area / $logic_area}]
  result area_share [expr {$share >= $share_min && $share <= $share_max}] \
    [format "%.1f um2 of spares over %.1f um2 of logic, %.2f %%, bounds %.0f to %.0f %%" \
      $spare_area $logic_area $share $share_min $share_max]
} else {
  result area_share 0 "no logic cells found"
}

# Report the leakage at TT
# The figure is the sum of the leakage column of report_power -instances over
# every spare, read back from its JSON output. Every spare must appear there
# with a number, or the figure is not trusted.
# The slice's own view is left out at the top, because it carries no power
# and the report would stop on the four slices. No spare stands in them.
set power_libs [lmap lib $lib_files {expr {[string match */pucch_slice_*.lib $lib] ? [continue] : $lib}}]
foreach lib $power_libs {
  read_liberty $lib
}
puts "check-spares: $design read [llength $power_libs] Liberty files at $corner ($corner_tag)"
set power_file $::env(SPARES_POWER_OUT)
file mkdir [file dirname $power_file]
file delete -force $power_file
# Set the ports and the spare inputs idle and low
# Leakage depends on the pin states, which should be those of the tie-offs.
# A run that may not guess also refuses the default activity on the ports.
set_power_activity -input -activity 0 -duty 0
set tied_pins [get_pins -of_objects [get_nets spare_c*_low_*] -filter "direction == input"]
set_power_activity -pins $tied_pins -activity 0 -duty 0
if {[llength $spares] > 0} {
  report_power -instances [get_cells spare_c*] -digits 4 -format json > $power_file
}
set reported {}
if {[file isfile $power_file]} {
  set channel [open $power_file]
  set text [read $channel]
  close $channel
  foreach {entry name value} [regexp -all -inline {"name":\s*"([^"]+)"[^\}]*"leakage":\s*([^,\s\}]+)} $text] {
    dict set reported $name $value
  }
}
set leakage 0.0
set unparsed 0
dict for {name value} $reported {
  if {![string is double -strict $value] || ![string match spare_c* $name]} {
    incr unparsed
    continue
  }
  set leakage [expr {$leakage + $value}]
}
if {[llength $spares] > 0 && [dict size $reported] == [llength $spares] && $unparsed == 0} {
  result leakage 1 [format "%.2f nW for %d spares at TT with %d tied inputs low, %.3f nW a cluster, from %s" \
    [expr {$leakage * 1e9}] [dict size $reported] [llength $tied_pins] [expr {$leakage * 1e9 / [llength $numbers]}] \
    $power_file]
} else {
  result leakage 0 "[dict size $reported] of [llength $spares] spares reported, $unparsed unparsed, in $power_file"
}

puts "check-spares: $design $passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
