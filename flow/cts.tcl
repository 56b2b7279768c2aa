# Clock tree and repair

set flow_dir [file dirname [file normalize [info script]]]
set design $::env(DESIGN)
source $flow_dir/settings_[dict get {pucch_slice slice pucch_rx top} $design].tcl
set build_dir $::env(BUILD_DIR)
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# Load the placement at both corners
# Hold is repaired at the fast corner and setup at the slow one, so both
# corners share this session.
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
read_db $build_dir/3_place.odb
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER \
  -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set clock_net [[$block findBTerm clk] getNet]

# Buffer bare ports
# Every port must meet buffers or inverters alone. A port whose net reaches
# other cells gets a buffer right behind the net's driver, which then drives
# the port and the rest. Repairs leave these buffers in place.
proc buffer_or_inverter {iterm} {
  set lib_cell [lindex [get_lib_cells [[[$iterm getInst] getMaster] getName]] 0]
  expr {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]}
}
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || $net eq $clock_net || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![buffer_or_inverter $iterm]} {
      set bare 1
    }
  }
  if {$bare} {
    lappend port_buffers [insert_buffer -buffer_cell $port_buffer -net [$net getName] \
      -buffer_name port_buffer -net_name port_net]
  }
}
detailed_placement
set_dont_touch $port_buffers
puts "Buffered [llength $port_buffers] bare ports"

# Take the SRAM clock gates off the clock net
# Each SRAM is clocked through a gate of its own, whose output net reaches only
# the SRAM's clock pin. The tree builder would clock the gates from a macro
# tree far from the registers, so they are hung on the register tree once it
# is built.
set sram_clocks {}
set sram_gate_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm $sram_clock_pin]
    set gate_net [$iterm getNet]
    set driver [expr {$gate_net eq "NULL" ? "NULL" : [$gate_net getFirstOutput]}]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      error "[$inst getName]/$sram_clock_pin is not driven by a clock gate"
    }
    set gate_pin [[$driver getInst] findITerm CLK]
    set loads [lmap load [$gate_net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
    if {[$gate_pin getNet] ne $clock_net || [llength $loads] != 1} {
      error "the gate of [$inst getName] is not fed by the clock net or drives more than its SRAM"
    }
    $gate_pin disconnect
    lappend sram_clocks $iterm
    lappend sram_gate_pins $gate_pin
  }
}
puts "Took [llength $sram_gate_pins] SRAM clock gates off [$clock_net getName]"

# Build the tree
# Clock wires are estimated on the layer that the tree is routed on, not at
# the platform's mean clock values. The skew bound keeps the builder from
# trading the spread within the level for setup slack.
set_wire_rc -clock -layer $cts_wire_layer
estimate_parasitics -placement
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -max_skew $cts_max_skew -apply_ndr none
set_propagated_clock [all_clocks]

# Find the ungated tree
# Every net that buffers drive from the clock port is part of it, with its
# depth below the port. Nets behind clock gates are left out.
proc buffer_tree {root} {
  set depths [dict create $root 0]
  set work [list $root]
  while {[llength $work] > 0} {
    set work [lassign $work net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          dict set depths [$output getNet] [expr {[dict get $depths $net] + 1}]
          lappend work [$output getNet]
        }
      }
    }
  }
  return $depths
}
set tree [buffer_tree $clock_net]

# Rule the trunk
# Nets that drive only tree buffers form the trunk, and get double spacing on
# the trunk layers. They keep the least width, since the width table of M4 and
# M5 allows no width between 0.024 and 0.12 um. The rule must name every
# routing layer.
set trunk_widths {}
set trunk_spacings {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend trunk_widths [$layer getName] *1
    lappend trunk_spacings [$layer getName] [expr {[$layer getName] in $trunk_layers ? "*2" : "*1"}]
  }
}
create_ndr -name clock_trunk -width $trunk_widths -spacing $trunk_spacings
set trunk {}
dict for {net depth} $tree {
  set loads 0
  set buffers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
      if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        incr buffers
      }
    }
  }
  if {$loads > 0 && $loads == $buffers} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    lappend trunk [$net getName]
  }
}
puts "Trunk rule on [llength $trunk] of [dict size $tree] ungated tree nets"

# Time the tree
# mean_clock_arrival comes with the file that the SDC sources.
set ::clock_tree_built 1
estimate_parasitics -placement
set register_means [dict create slow [mean_clock_arrival clk slow] fast [mean_clock_arrival clk fast]]
puts [format "Mean register clock at the slow and fast corners %.1f and %.1f ps" {*}[dict values $register_means]]

# Measure one clock pin
proc rise_arrival {pin corner} {
  tee -quiet -variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# Even out the branches
# The builder balances the gated branches against the ungated leaves only
# roughly, and on the placement with spare cells its tree spread the
# registers over 30 ps at SS. Each gate or leaf buffer whose registers come
# more than branch_tolerance from the mean register clock tries every size of
# itself and, for a gate, of the root buffer that it drives, a delay buffer
# ahead of it if it is early and a move up to the net that feeds its driver if
# it is late. The step that brings its registers nearest the mean is kept.
# A delay buffer or a move changes a branch by 14 to 26 ps at SS, which
# overshoots most offsets, so the sizes give the finer steps.
proc branch_offset {cell output mean} {
  set times [lmap pin [get_fanout -from [get_pins [$cell getName]/$output] -endpoints_only -flat] {
    expr {[get_property [get_property $pin instance] is_sequential] ? [rise_arrival $pin slow] : [continue]}
  }]
  expr {[llength $times] > 0 ? [tcl::mathop::+ {*}$times] / double([llength $times]) - $mean : ""}
}
proc try_size {inst master cell output mean} {
  $inst swapMaster [[ord::get_db] findMaster $master]
  estimate_parasitics -placement
  branch_offset $cell $output $mean
}
set mean_slow [dict get $register_means slow]
set changes [dict create size 0 root 0 delay 0 up 0]
set outside 0
foreach cell [$block getInsts] {
  set name [$cell getName]
  set master [[$cell getMaster] getName]
  if {[string match spare_c* $name]} {
    continue
  } elseif {[string match ICG* $master]} {
    lassign {CLK GCLK} input output
    set sizes $branch_gate_sizes
  } elseif {[string match clkbuf_leaf_* $name]} {
    lassign {A Y} input output
    set sizes $branch_buffer_sizes
  } else {
    continue
  }
  set input_pin [$cell findITerm $input]
  set feed [$input_pin getNet]
  if {$feed eq "NULL"} {
    continue
  }
  set offset [branch_offset $cell $output $mean_slow]
  if {$offset eq "" || abs($offset) <= $branch_tolerance} {
    continue
  }
  incr outside
  set best [list none $master $offset]

  # Try the sizes of the cell
  foreach size $sizes {
    set trial [try_size $cell $size $cell $output $mean_slow]
    if {abs($trial) < abs([lindex $best 2])} {
      set best [list size $size $trial]
    }
  }
  try_size $cell $master $cell $output $mean_slow

  # Try the sizes of a gate's root buffer
  set loads [lmap load [[[$cell findITerm $output] getNet] getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
  set root [expr {$output eq "GCLK" && [llength $loads] == 1 ? [[lindex $loads 0] getInst] : "NULL"}]
  if {$root ne "NULL" && [string match BUF* [[$root getMaster] getName]]} {
    set root_master [[$root getMaster] getName]
    foreach size [concat $cts_buffers $cts_root_buffer] {
      set trial [try_size $root $size $cell $output $mean_slow]
      if {abs($trial) < abs([lindex $best 2])} {
        set best [list root $size $trial]
      }
    }
    try_size $root $root_master $cell $output $mean_slow
  }

  # Try a delay buffer or a move up
  set driver [$feed getFirstOutput]
  if {$offset < 0} {
    set buffer [insert_buffer -buffer_cell $branch_delay_buffer -load_pins [get_pins $name/$input] \
      -buffer_name clock_branch_delay_buffer -net_name clock_branch_delay]
    estimate_parasitics -placement
    set trial [branch_offset $cell $output $mean_slow]
    remove_buffers $buffer
    estimate_parasitics -placement
    if {abs($trial) < abs([lindex $best 2])} {
      set best [list delay $branch_delay_buffer $trial]
    }
  } elseif {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set upper [[[$driver getInst] findITerm A] getNet]
    $input_pin disconnect
    $input_pin connect $upper
    estimate_parasitics -placement
    set trial [branch_offset $cell $output $mean_slow]
    $input_pin disconnect
    $input_pin connect $feed
    estimate_parasitics -placement
    if {abs($trial) < abs([lindex $best 2])} {
      set best [list up $upper $trial]
    }
  }

  # Keep the best step
  lassign $best step choice
  switch $step {
    size {
      $cell swapMaster [[ord::get_db] findMaster $choice]
    }
    root {
      $root swapMaster [[ord::get_db] findMaster $choice]
    }
    delay {
      insert_buffer -buffer_cell $choice -load_pins [get_pins $name/$input] \
        -buffer_name clock_branch_delay_buffer -net_name clock_branch_delay
    }
    up {
      $input_pin disconnect
      $input_pin connect $choice
    }
  }
  if {$step ne "none"} {
    dict incr changes $step
    estimate_parasitics -placement
  }
}
detailed_placement
estimate_parasitics -placement
set register_means [dict create slow [mean_clock_arrival clk slow] fast [mean_clock_arrival clk fast]]
set tree [buffer_tree $clock_net]
puts [format "Branches evened out: %d outside %.0f ps, %d resized, %d gate roots resized, %d delayed, %d moved up" \
  $outside $branch_tolerance {*}[dict values $changes]]
puts [format "Mean register clock after evening, slow and fast: %.1f and %.1f ps" {*}[dict values $register_means]]

# Hang each SRAM on the register tree
# The gate is too weak for the SRAM's 25 fF clock pin, so a buffer beside the
# pin drives it. The pin buffer, the gate and a feed buffer stand in a line
# from the clock pin away from the SRAM, on the side that its pins face. Every
# size of the feed buffer is tried on the nearest nets of each depth of the
# ungated tree, and the pair that clocks the SRAM pin closest to the middle
# of the lead window is kept. An early SRAM clock gives its read data more
# time and costs hold buffers at its inputs.
proc place_near {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
proc clock_net_for {name driver loads} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  [$driver findITerm Y] connect $net
  foreach load $loads {
    $load connect $net
  }
  return $net
}
lassign $sram_clock_lead lead_min lead_max
set lead_target [expr {($lead_min + $lead_max) / 2.0}]
set step [expr {round($sram_gate_step * $dbu)}]
set depth_max [tcl::mathfunc::max {*}[dict values $tree]]
set index 0
foreach iterm $sram_clocks gate_pin $sram_gate_pins {
  set inst [$iterm getInst]
  set gate [$gate_pin getInst]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set ram_box [$inst getBBox]
  set side [expr {$pin_x - [$ram_box xMin] < [$ram_box xMax] - $pin_x ? -1 : 1}]
  set edge_x [expr {$side < 0 ? [$ram_box xMin] : [$ram_box xMax]}]

  # Place the pin buffer and the gate from the clock pin
  set pin_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_pin_buffer] sram_pin_buffer_$index]
  set gate_net [$iterm getNet]
  $iterm disconnect
  [$pin_buffer findITerm A] connect $gate_net
  clock_net_for sram_pin_clock_$index $pin_buffer [list $iterm]
  place_near $pin_buffer [expr {$edge_x + $side * $step}] $pin_y
  place_near $gate [expr {$edge_x + 2 * $side * $step}] $pin_y
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $sram_clock_buffers 0]] sram_clock_buffer_$index]
  clock_net_for sram_clock_$index $buffer [list $gate_pin]
  place_near $buffer [expr {$edge_x + 3 * $side * $step}] $pin_y
  incr index

  # Try the feed buffer on the nearest nets of each depth
  set candidates {}
  for {set depth 1} {$depth <= $depth_max} {incr depth} {
    set ranked {}
    dict for {candidate candidate_depth} $tree {
      if {$candidate_depth == $depth} {
        lassign [[$candidate getFirstOutput] getAvgXY] found x y
        lappend ranked [list $candidate [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
      }
    }
    lappend candidates {*}[lrange [lsort -integer -index 1 $ranked] 0 $sram_clock_tries-1]
  }
  set best {}
  foreach item $candidates {
    set candidate [lindex $item 0]
    foreach master_name $sram_clock_buffers {
      $buffer swapMaster [[ord::get_db] findMaster $master_name]
      [$buffer findITerm A] connect $candidate
      estimate_parasitics -placement
      set leads [lmap corner_name {slow fast} {
        expr {[dict get $register_means $corner_name] - [rise_arrival [get_pins [$inst getName]/$sram_clock_pin] $corner_name]}
      }]
      [$buffer findITerm A] disconnect
      set miss [tcl::mathfunc::max {*}[lmap lead $leads {expr {abs($lead - $lead_target)}}]]
      if {$best eq "" || $miss < [lindex $best 3]} {
        set best [list $candidate $master_name $leads $miss]
      }
    }
  }
  lassign $best candidate master_name leads
  $buffer swapMaster [[ord::get_db] findMaster $master_name]
  [$buffer findITerm A] connect $candidate
  puts [format "%s clocked from %s through %s, its gate and %s, %.1f ps (slow) and %.1f ps (fast) ahead of the registers" \
    [$inst getName] [$candidate getName] $master_name $sram_pin_buffer {*}$leads]
  foreach lead $leads {
    if {$lead < $lead_min || $lead > $lead_max} {
      error [format "the SRAM clock lead of %.1f ps is outside %s ps" $lead $sram_clock_lead]
    }
  }
}
global_connect
detailed_placement
set_dont_touch [get_cells {sram_clock_buffer_* sram_pin_buffer_*}]

# Follow the port budgets to the tree
# The SDC sets port delays against the mean register clock, which only now
# exists.
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_clock_latency
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Repair setup, then hold
# The last steps of setup repair would rebuild parts of the tree and spread
# the register clocks far past the level's budget, so they are left out.
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# Count the hold buffers
set hold_buffers 0
set hold_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [string match spare_c* [$inst getName]]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
    set hold_area [expr {$hold_area + $area}]
  }
}
puts [format "Hold buffers: %d cells, %.1f um2, %.2f %% of %.1f um2 of cells" \
  $hold_buffers $hold_area [expr {100.0 * $hold_area / $cell_area}] $cell_area]

# Count the hold buffers in front of the SRAM inputs
# Each SRAM input is followed back through the hold buffers that drive it.
set sram_inputs 0
set sram_hold_buffers 0
foreach iterm $sram_clocks {
  foreach input [[$iterm getInst] getITerms] {
    if {![$input isInputSignal] || $input eq $iterm || [$input getNet] eq "NULL"} {
      continue
    }
    incr sram_inputs
    set driver [[$input getNet] getFirstOutput]
    while {$driver ne "NULL" && [string match hold* [[$driver getInst] getName]]} {
      incr sram_hold_buffers
      set net [[[$driver getInst] findITerm A] getNet]
      set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    }
  }
}
puts [format "Hold buffers in front of the SRAM inputs: %d on %d inputs, %.2f an input" \
  $sram_hold_buffers $sram_inputs [expr {double($sram_hold_buffers) / $sram_inputs}]]

# Report the tree and the slack
estimate_parasitics -placement
report_clock_latency
report_clock_skew
foreach corner_name [dict keys $corner_libs] {
  puts "Corner $corner_name"
  report_checks -path_delay max -scenes $corner_name -format end -group_path_count 5
  report_checks -path_delay min -scenes $corner_name -format end -group_path_count 5
}
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_design_area

write_db $build_dir/4_cts.odb
write_def $build_dir/4_cts.def
