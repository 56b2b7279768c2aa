# Top clock tree

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings_top.tcl
set build_dir $::env(BUILD_DIR)
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# Load the placement at both corners
# Setup is repaired at the slow corner and hold at the fast one, so both are
# loaded in one session.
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
set_wire_rc -clock -layer $clock_estimate_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER \
  -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Find the clock sinks
# Each spine SRAM is clocked through a gate of its own, whose output net
# reaches only the SRAM's clock pin.
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set slice_pins {}
set sram_gates {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master getName] eq "pucch_slice"} {
    lappend slice_pins $iterm
  } elseif {[string match ICG* [$master getName]]} {
    set loads [lmap load [[[$inst findITerm GCLK] getNet] getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
    if {[llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] isBlock]} {
      lappend sram_gates [list $iterm [lindex $loads 0]]
    }
  }
}
set slice_pins [lsort -command {apply {{a b} {string compare [[$a getInst] getName] [[$b getInst] getName]}}} $slice_pins]
set sram_gates [lsort -command {apply {{a b} {string compare [[[lindex $a 1] getInst] getName] \
  [[[lindex $b 1] getInst] getName]}}} $sram_gates]
set sram_gate_pins [lmap pair $sram_gates {lindex $pair 0}]
set sram_pins [lmap pair $sram_gates {lindex $pair 1}]
set sram_gate_cells [lmap iterm $sram_gate_pins {$iterm getInst}]
if {[llength $slice_pins] != 4 || [llength $sram_pins] != 2} {
  error "expected four slice clock pins and two SRAM clock gates, found [llength $slice_pins] and [llength $sram_pins]"
}

# Find the boundary registers
# The tone and reset registers of the fan-out launch into the slices, and the
# registers of the metric sum capture what the slices send back.
proc register_names {pins} {
  set names {}
  foreach pin $pins {
    set inst [get_property $pin instance]
    if {$inst ne "" && [get_property [get_property $inst liberty_cell] is_sequential]} {
      lappend names [get_full_name $inst]
    }
  }
  return [lsort -unique $names]
}
set slice_cells [lmap inst $slice_pins {get_cells [[$inst getInst] getName]}]
set tone_pins {}
set metric_pins {}
foreach cell $slice_cells {
  foreach pin [get_pins -of_objects $cell] {
    set name [get_property $pin lib_pin_name]
    if {[string match tone_* $name] || $name eq "rst_n"} {
      lappend tone_pins $pin
    } elseif {[string match pm_* $name]} {
      lappend metric_pins $pin
    }
  }
}
set launch_registers [lsearch -all -inline -glob \
  [register_names [get_fanin -to $tone_pins -startpoints_only -flat]] u_spine.u_fanout.*]
set capture_registers [lsearch -all -inline -glob \
  [register_names [get_fanout -from $metric_pins -endpoints_only -flat]] u_spine.u_sum.*]
puts "Boundary registers: [llength $launch_registers] tone launch, [llength $capture_registers] metric capture"
if {[llength $launch_registers] == 0 || [llength $capture_registers] == 0} {
  error "the slice boundary has no registers in u_spine.u_fanout or u_spine.u_sum"
}

# Place one cell
# The cell is centred on the point, snapped to a site of the nearest row
# that spans it, and takes the orientation of that row.
proc place_cell {inst x y} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set name [$inst getName]
  set master [$inst getMaster]
  set x [expr {round($x * $dbu) - [$master getWidth] / 2}]
  set y [expr {round($y * $dbu)}]
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x + [$master getWidth] > [$box xMax]} {
      continue
    }
    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $row $distance]
    }
  }
  if {$best eq ""} {
    error "no row under $name at $x $y"
  }
  set row [lindex $best 0]
  set box [$row getBBox]
  set step [[$row getSite] getWidth]
  $inst setOrient [$row getOrient]
  $inst setLocation [expr {[$box xMin] + round(double($x - [$box xMin]) / $step) * $step}] [$box yMin]
  $inst setPlacementStatus PLACED
}

# Place one buffer
# Buffers are named apart from their nets, because a parasitics reader takes
# the node NET:N of a net for pin N of an instance of the same name.
proc place_buffer {name master x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  place_cell $inst $x $y
  return $inst
}

# Wire one clock net
proc clock_net {name driver loads} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  [$driver findITerm Y] connect $net
  foreach load $loads {
    if {[$load getNet] ne "NULL"} {
      $load disconnect
    }
    $load connect $net
  }
  return $net
}

# Buffer the bare ports
# No input may feed a gate or a slice pin without a buffer between, and every
# output must be driven by a buffer. The slices' chains run straight between
# slice pins and ports, and a hold buffer on such a net is no guarantee. The
# net on the port keeps the port's name, which the netlist writer needs.
set bare_ports 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || $net eq $clock_net || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$bterm getIoType] eq "INPUT"} {
      set gate [expr {![string match BUF* [$master getName]] && ![string match SDF* [$master getName]]}]
      set bare [expr {$bare || $gate}]
    } elseif {[$iterm isOutputSignal]} {
      set bare [expr {![string match BUF* [$master getName]]}]
    }
  }
  if {!$bare} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
  set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
  set x [expr {min(max($x, $port_buffer_inset), double([[$block getDieArea] xMax]) / $dbu - $port_buffer_inset)}]
  set buffer [place_buffer port_buffer_[incr bare_ports] $port_buffer $x $y]
  set name [$net getName]
  $net rename port_net_$bare_ports
  set outer [odb::dbNet_create $block $name]
  $bterm disconnect
  $bterm connect $outer
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $outer
    [$buffer findITerm Y] connect $net
  } else {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $outer
  }
}
puts "Buffers on $bare_ports bare ports"

# Take the SRAM gates off the clock
# They are hung on the register tree once it is built.
foreach iterm $sram_gate_pins {
  $iterm disconnect
}

# Measure the trunk
set die [$block getDieArea]
set port_box [$clock_port getBBox]
set port_x [expr {double([$port_box xMax]) / $dbu}]
set centre_x [expr {double([$die xMin] + [$die xMax]) / 2 / $dbu}]
set centre_y [expr {double([$port_box yMin] + [$port_box yMax]) / 2 / $dbu}]
set slice_xy [lmap iterm $slice_pins {lmap value [lrange [$iterm getAvgXY] 1 2] {expr {double($value) / $dbu}}}]
puts [format "Trunk from %.3f %.3f to the centre %.3f %.3f" $port_x $centre_y $centre_x $centre_y]

# Build the trunk
# The first buffer stands at the port, so that the port drives one cell, and
# no stretch of trunk is longer than trunk_step.
set segments [expr {int(ceil(($centre_x - $port_x - $port_gap) / $trunk_step))}]
set trunk {}
for {set index 0} {$index <= $segments} {incr index} {
  set x [expr {$port_x + $port_gap + $index * ($centre_x - $port_x - $port_gap) / $segments}]
  lappend trunk [place_buffer clock_trunk_buffer_$index $trunk_buffer $x $centre_y]
}
set clock_loads [lmap iterm [$clock_net getITerms] {expr {[[[$iterm getInst] getMaster] isBlock] ? [continue] : $iterm}}]
[[lindex $trunk 0] findITerm A] connect $clock_net
for {set index 1} {$index <= $segments} {incr index} {
  clock_net clock_trunk_$index [lindex $trunk [expr {$index - 1}]] [list [[lindex $trunk $index] findITerm A]]
}
set centre_buffer [lindex $trunk end]

# Build the H
# Each slice pin gets an arm of its own, from a buffer at the centre to a
# buffer next to the pin, so that the router cannot share one branch of a net
# between two slices. The pins are mirror images about the centre, so the
# four arms are equally long.
set h_root [place_buffer clock_h_buffer $h_buffer $centre_x $centre_y]
set arm_buffers {}
set pin_buffers {}
foreach iterm $slice_pins xy $slice_xy {
  lassign $xy x y
  set name [[$iterm getInst] getName]
  set inward [expr {$y < $centre_y ? $pin_buffer_inset : -$pin_buffer_inset}]
  set buffer [place_buffer clock_pin_buffer_$name $slice_pin_buffer $x [expr {$y + $inward}]]
  clock_net clock_pin_$name $buffer [list $iterm]
  lappend pin_buffers $buffer
  set arm [place_buffer clock_arm_buffer_$name $h_buffer $centre_x $centre_y]
  clock_net clock_arm_$name $arm [list [$buffer findITerm A]]
  lappend arm_buffers $arm
}
clock_net clock_h $h_root [lmap buffer $arm_buffers {$buffer findITerm A}]

# Root the spine trees at the centre
# The metric capture registers get a tree of their own, so that they can be
# clocked ahead of the rest of the spine.
set spine_root [place_buffer clock_spine_buffer $h_buffer $centre_x $centre_y]
set early_root [place_buffer clock_early_buffer $h_buffer $centre_x $centre_y]
clock_net clock_centre $centre_buffer [list [$h_root findITerm A] [$spine_root findITerm A] [$early_root findITerm A]]
set early_loads {}
set spine_loads {}
foreach iterm $clock_loads {
  set inst [$iterm getInst]
  if {[string map {\\ ""} [$inst getName]] in $capture_registers} {
    lappend early_loads $iterm
  } else {
    lappend spine_loads $iterm
  }
}
clock_net clock_spine $spine_root $spine_loads
clock_net clock_early $early_root $early_loads
puts "Spine sinks: [llength $spine_loads] on the main tree, [llength $early_loads] on the early tree"

# Legalize the hand-placed buffers
set hand_placed [concat $trunk $h_root $arm_buffers $pin_buffers $spine_root $early_root]
global_connect
detailed_placement
foreach inst $hand_placed {
  $inst setPlacementStatus FIRM
}

# Rule the trunk
# The trunk and the H get wide wires at double spacing on M6 and M7.
create_ndr -name clock_trunk -width $trunk_width -spacing $trunk_spacing
foreach net [concat $clock_net [lmap inst [concat $trunk $h_root $arm_buffers] {[$inst findITerm Y] getNet}]] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# Build the gated trees
# A net behind a clock gate gets a tree only if it is named. These trees are
# built first, so that the main tree sees their delay and balances its gates
# against its registers. Every tree is built for balance alone, because the
# offsets between groups are set by hand below. The SRAM gates are left out,
# because each drives its SRAM through a buffer of its own, placed below.
set gate_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && $inst ni $sram_gate_cells
      && ![string match spare_c* [$inst getName]]} {
    lappend gate_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
estimate_parasitics -placement
clock_tree_synthesis -clk_nets $gate_nets -buf_list $tree_buffers -root_buf $tree_root_buffer \
  -max_skew $tree_max_skew -sink_clustering_size $tree_cluster_size -no_timing

# Build the main and early trees
estimate_parasitics -placement
clock_tree_synthesis -clk_nets {clock_spine clock_early} -buf_list $tree_buffers -root_buf $tree_root_buffer \
  -max_skew $tree_max_skew -sink_clustering_size $tree_cluster_size -no_timing
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

# Clock arrival at one pin
# The rising edge, midway between early and late, so without the derates.
proc clock_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clock arrives at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# Mean of a list
proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Read the slice insertion
# The slice view gives the delay from its clock pin to its registers as the
# clock tree path of that pin, in a table over the slew at the pin. A view of
# an unbuilt tree gives a single value.
proc slice_latency {lib_file} {
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  if {![regexp {max_clock_tree_path\s*;\s*cell_rise\s*\(\s*(\w+)\s*\)\s*\{[^\}]*?values\s*\(\s*"([^"]*)"} \
          $text -> template values]} {
    error "no clock tree path in $lib_file"
  }
  set slews 0
  regexp [format {lu_table_template\(\s*%s\s*\)\s*\{[^\}]*?index_1\s*\(\s*"([^"]*)"} $template] $text -> slews
  return [list [split [string map {" " ""} $slews] ,] [split [string map {" " ""} $values] ,]]
}

# Look up the insertion at one slew
proc latency_at {table slew} {
  lassign $table slews values
  if {[llength $values] == 1 || $slew <= [lindex $slews 0]} {
    return [lindex $values 0]
  }
  foreach low [lrange $slews 0 end-1] high [lrange $slews 1 end] low_value [lrange $values 0 end-1] \
      high_value [lrange $values 1 end] {
    if {$slew <= $high} {
      return [expr {$low_value + ($high_value - $low_value) * ($slew - $low) / ($high - $low)}]
    }
  }
  return [lindex $values end]
}
set slice_tables [dict create slow [slice_latency $slice_dir/pucch_slice_slow.lib] \
  fast [slice_latency $slice_dir/pucch_slice_fast.lib]]

# Insertion of the slice at its pin
# The slow corner gives the late slew at the pin and the fast one the early.
proc slice_insertion {pin scene} {
  global slice_tables
  set slew [get_property $pin [dict get {slow slew_max_rise fast slew_min_rise} $scene]]
  latency_at [dict get $slice_tables $scene] $slew
}

# Group the sinks
set slice_clock_pins [get_pins u_slice*/clk]
set early_clock_pins {}
set late_clock_pins {}
set spine_clock_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set inst [get_full_name [get_property $pin instance]]
  if {[[[$block findInst $inst] getMaster] isBlock] || [string match spare_c* $inst]} {
    continue
  } elseif {$inst in $capture_registers} {
    lappend early_clock_pins $pin
  } elseif {$inst in $launch_registers} {
    lappend late_clock_pins $pin
  } else {
    lappend spine_clock_pins $pin
  }
}

# Mean arrival of one group
proc group_mean {group scene} {
  global slice_clock_pins spine_clock_pins early_clock_pins late_clock_pins
  switch $group {
    slices {
      mean [lmap pin $slice_clock_pins {expr {[clock_arrival $pin $scene] + [slice_insertion $pin $scene]}}]
    }
    spine {
      mean [lmap pin [concat $spine_clock_pins $late_clock_pins] {clock_arrival $pin $scene}]
    }
    early {
      mean [lmap pin $early_clock_pins {clock_arrival $pin $scene}]
    }
  }
}

# Worst miss of one branch
# The branch started at the arrivals from when its root's output was at
# start, and aims at the arrivals that the command aim returns, all given by
# corner. The aim is taken anew each time, because a chain on the centre net
# changes that net's load and so the slices' arrival. The worse of the two
# corners counts, because wire delay does not scale with the corner and cell
# delay does.
proc branch_miss {root from start aim} {
  set pin [get_pins [$root getName]/Y]
  set to [uplevel #0 $aim]
  tcl::mathfunc::max {*}[lmap scene [dict keys $from] {
    expr {abs([dict get $from $scene] + [clock_arrival $pin $scene] - [dict get $start $scene]
      - [dict get $to $scene])}
  }]
}

# Insert one delay buffer ahead of a root
proc insert_delay {root master location name} {
  set buffer [insert_buffer -buffer_cell $master -load_pins [get_pins [$root getName]/A] \
    -location $location -buffer_name ${name}_delay_buffer -net_name ${name}_delay]
  estimate_parasitics -placement
  return $buffer
}

# Delay one branch
# Buffers go in beside the root of the branch, one by one. Each step tries
# every size in sizes and keeps the one that brings the branch nearest its
# aim, and the chain stops when none brings it nearer. The sizes slow down
# from FF to SS by different factors, so a chain of several sizes can meet
# the aims of both corners where one size meets only one. The size of the
# root itself then trims what is left.
proc delay_branch {root from aim name sizes} {
  global trim_buffers
  set dbu [[ord::get_db_block] getDefUnits]
  lassign [$root getLocation] x y
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set pin [get_pins [$root getName]/Y]
  set start [dict map {scene time} $from {clock_arrival $pin $scene}]
  set miss [branch_miss $root $from $start $aim]
  while {1} {
    set step ""
    foreach master $sizes {
      set buffer [insert_delay $root $master $location $name]
      set next [branch_miss $root $from $start $aim]
      remove_buffers $buffer
      estimate_parasitics -placement
      if {$next < $miss} {
        set miss $next
        set step $master
      }
    }
    if {$step eq ""} {
      break
    }
    insert_delay $root $step $location $name
  }
  set block [ord::get_db_block]
  set chain [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] ${name}_delay_buffer*]

  # Trim with the size of the root
  set best [$root getMaster]
  foreach master $trim_buffers {
    $root swapMaster [[ord::get_db] findMaster $master]
    estimate_parasitics -placement
    set next [branch_miss $root $from $start $aim]
    if {$next < $miss} {
      set miss $next
      set best [$root getMaster]
    }
  }
  $root swapMaster $best
  estimate_parasitics -placement
  set to [uplevel #0 $aim]
  set misses [lmap scene [dict keys $from] {
    expr {[dict get $from $scene] + [clock_arrival $pin $scene] - [dict get $start $scene] - [dict get $to $scene]}
  }]
  set masters [lmap buffer_name $chain {string map {_ASAP7_75t ""} [[[$block findInst $buffer_name] getMaster] getName]}]
  puts [format "%s delayed by %d buffers (%s) and a %s root, %s ps from its aim at %s" $name [llength $chain] \
    [join $masters] [$best getName] [join [lmap value $misses {format %+.1f $value}] /] [join [dict keys $from] /]]
}

# Mean of one group at both corners
# The offset is one value for both corners or a value by corner.
proc corner_means {group {offset 0.0}} {
  if {[llength $offset] == 1} {
    set offset [dict create slow $offset fast $offset]
  }
  dict map {scene value} $offset {expr {[group_mean $group $scene] + $value}}
}

# Hang the SRAMs on the register tree
# Each SRAM gate is fed by a buffer of its own from the root net of the spine
# tree, so that no inner net of the tree carries the long way to the SRAM.
# The gate is too weak for the SRAM's 25 fF clock pin, so a buffer beside
# the pin drives it. The pin buffer, the gate and the feed buffer stand in
# rows above the pin, and their delay is set once the branches are balanced.
set spine_net [$block findNet clock_spine]
set sram_buffers {}
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
foreach gate_pin $sram_gate_pins iterm $sram_pins {
  set index [lsearch $sram_pins $iterm]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set ram_box [[$iterm getInst] getBBox]
  set x [expr {double($pin_x) / $dbu}]
  set y [expr {double([$ram_box yMax]) / $dbu + $sram_buffer_gap}]
  set gate [$gate_pin getInst]
  set pin_buffer [place_buffer clock_sram_pin_buffer_$index $sram_pin_buffer $x $y]
  [$pin_buffer findITerm A] connect [[$gate findITerm GCLK] getNet]
  clock_net clock_sram_pin_$index $pin_buffer [list $iterm]
  place_cell $gate $x [expr {$y + $row_height}]
  set buffer [place_buffer clock_sram_buffer_$index $sram_buffer $x [expr {$y + 2 * $row_height}]]
  lappend hand_placed $pin_buffer $gate $buffer
  lappend sram_buffers $buffer
  clock_net clock_sram_$index $buffer [list $gate_pin]
  [$buffer findITerm A] connect $spine_net
}
detailed_placement
estimate_parasitics -placement
set sram_clock_pins [lmap iterm $sram_pins {get_pins [[$iterm getInst] getName]/clk}]

# Even out the branches
# The main tree balances its gates against its registers only roughly. Each
# gate or leaf buffer whose registers come more than branch_tolerance from the
# spine's mean tries every size of itself and, for a gate, of the root buffer
# that it drives, a delay buffer ahead of it if it is early and a move up to
# the net that feeds its driver if it is late. The step that brings its
# registers nearest the mean is kept. A delay buffer or a move changes a branch
# by 14 to 26 ps at SS, which overshoots most offsets, so the sizes give the
# finer steps. The SRAM gates are left to the SRAM delay below.
proc branch_offset {cell output mean} {
  set times [lmap pin [get_fanout -from [get_pins [$cell getName]/$output] -endpoints_only -flat] {
    expr {[get_property [get_property $pin instance] is_sequential] ? [clock_arrival $pin slow] : [continue]}
  }]
  expr {[llength $times] > 0 ? [mean $times] - $mean : ""}
}
proc try_size {inst master cell output mean} {
  $inst swapMaster [[ord::get_db] findMaster $master]
  estimate_parasitics -placement
  branch_offset $cell $output $mean
}
set spine_mean [group_mean spine slow]
set changes [dict create size 0 root 0 delay 0 up 0]
set outside 0
foreach cell [$block getInsts] {
  set name [$cell getName]
  set master [[$cell getMaster] getName]
  if {$cell in $sram_gate_cells || [string match spare_c* $name]} {
    continue
  } elseif {[string match ICG* $master]} {
    lassign {CLK GCLK} input output
    set sizes $branch_gate_sizes
  } elseif {[string match clkbuf_leaf_*_clock_spine $name]} {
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
  set offset [branch_offset $cell $output $spine_mean]
  if {$offset eq "" || abs($offset) <= $branch_tolerance} {
    continue
  }
  incr outside
  set best [list none $master $offset]

  # Try the sizes of the cell
  foreach size $sizes {
    set trial [try_size $cell $size $cell $output $spine_mean]
    if {abs($trial) < abs([lindex $best 2])} {
      set best [list size $size $trial]
    }
  }
  try_size $cell $master $cell $output $spine_mean

  # Try the sizes of a gate's root buffer
  set loads [lmap load [[[$cell findITerm $output] getNet] getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
  set root [expr {$output eq "GCLK" && [llength $loads] == 1 ? [[lindex $loads 0] getInst] : "NULL"}]
  if {$root ne "NULL" && [string match BUF* [[$root getMaster] getName]]} {
    set root_master [[$root getMaster] getName]
    foreach size $branch_buffer_sizes {
      set trial [try_size $root $size $cell $output $spine_mean]
      if {abs($trial) < abs([lindex $best 2])} {
        set best [list root $size $trial]
      }
    }
    try_size $root $root_master $cell $output $spine_mean
  }

  # Try a delay buffer or a move up
  set driver [$feed getFirstOutput]
  if {$offset < 0} {
    set buffer [insert_buffer -buffer_cell $delay_buffer -load_pins [get_pins $name/$input] \
      -buffer_name clock_branch_delay_buffer -net_name clock_branch_delay]
    estimate_parasitics -placement
    set trial [branch_offset $cell $output $spine_mean]
    remove_buffers $buffer
    estimate_parasitics -placement
    if {abs($trial) < abs([lindex $best 2])} {
      set best [list delay $delay_buffer $trial]
    }
  } elseif {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set upper [[[$driver getInst] findITerm A] getNet]
    $input_pin disconnect
    $input_pin connect $upper
    estimate_parasitics -placement
    set trial [branch_offset $cell $output $spine_mean]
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
puts [format "Branches evened out: %d outside %.0f ps, %d resized, %d gate roots resized, %d delayed, %d moved up" \
  $outside $branch_tolerance {*}[dict values $changes]]

# Balance the branches
# The spine registers meet the slices' registers, spine_lead ahead of them at
# each corner, and the metric capture registers come early_offset before the
# slices.
# Whichever of the slices and the spine comes later sets the arrival, and the
# other is delayed at its root.
foreach scene {slow fast} {
  puts [format "Slice insertion at the %s corner: %s ps" $scene \
    [lmap pin $slice_clock_pins {format %.1f [slice_insertion $pin $scene]}]]
}
set slices [corner_means slices]
set spine [corner_means spine]
set early [corner_means early]
puts [format "Before balancing, slow and fast: slices %.1f %.1f ps, spine %.1f %.1f ps, early %.1f %.1f ps" \
  {*}[dict values $slices] {*}[dict values $spine] {*}[dict values $early]]
set spine_trail [dict map {scene lead} $spine_lead {expr {-$lead}}]
if {[dict get $spine slow] + [dict get $spine fast] + [dict get $spine_lead slow] + [dict get $spine_lead fast]
    > [dict get $slices slow] + [dict get $slices fast]} {
  delay_branch $h_root $slices [list corner_means spine $spine_lead] clock_h $spine_delay_buffers
} else {
  delay_branch $spine_root $spine [list corner_means slices $spine_trail] clock_spine $spine_delay_buffers
}
delay_branch $early_root $early [list corner_means slices -$early_offset] clock_early [list $delay_buffer]

# Delay the tone launch registers
# Each leaf net gets one buffer, at the middle of the launch registers on it,
# which clocks them after the slices' registers that capture the tones. Each
# size of late_buffers is tried, and the one that brings the launch registers
# nearest late_offset after the slices at the worse corner stays.
proc delay_leaves {leaf_loads master} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set buffers {}
  dict for {net pins} $leaf_loads {
    set xs {}
    set ys {}
    foreach pin $pins {
      lassign [[$block findInst [get_full_name [get_property $pin instance]]] getLocation] x y
      lappend xs [expr {double($x) / $dbu}]
      lappend ys [expr {double($y) / $dbu}]
    }
    lappend buffers [insert_buffer -buffer_cell $master -load_pins $pins -location [list [mean $xs] [mean $ys]] \
      -buffer_name clock_late_buffer -net_name clock_late]
  }
  estimate_parasitics -placement
  return $buffers
}
set leaf_loads {}
foreach pin $late_clock_pins {
  dict lappend leaf_loads [get_full_name [get_nets -of_objects $pin]] $pin
}
set target [corner_means slices $late_offset]
set best {}
foreach master $late_buffers {
  set buffers [delay_leaves $leaf_loads $master]
  set miss [tcl::mathfunc::max {*}[lmap scene {slow fast} {
    expr {abs([mean [lmap pin $late_clock_pins {clock_arrival $pin $scene}]] - [dict get $target $scene])}
  }]]
  puts [format "Tone launch registers %.1f ps from their aim with %s" $miss $master]
  remove_buffers $buffers
  estimate_parasitics -placement
  if {$best eq "" || $miss < [lindex $best 1]} {
    set best [list $master $miss]
  }
}
delay_leaves $leaf_loads [lindex $best 0]
detailed_placement
estimate_parasitics -placement
puts "Tone launch registers on [dict size $leaf_loads] leaf nets delayed with [lindex $best 0]"

# Delay the SRAM clocks
# Delay buffers bring each SRAM clock pin to sram_lead ahead of the spine
# registers' mean.
set target [corner_means spine -$sram_lead]
foreach buffer $sram_buffers pin $sram_clock_pins {
  set from [dict create slow [clock_arrival $pin slow] fast [clock_arrival $pin fast]]
  delay_branch $buffer $from [list dict create {*}$target] [[[$buffer findITerm Y] getNet] getName] [list $delay_buffer]
}
detailed_placement
estimate_parasitics -placement

# Follow a scan net to the flop that shifts from it
# Buffers on the way are passed, and the scan input that the net reaches is
# returned, or nothing at the end of the chain.
proc scan_successor {net} {
  set work [list $net]
  set found {}
  while {[llength $work] > 0} {
    set work [lassign $work net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal]} {
        continue
      } elseif {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[string match BUF* $master]} {
        lappend work [[$inst findITerm Y] getNet]
      }
    }
  }
  if {[llength $found] > 1} {
    error "scan net [$net getName] reaches [llength $found] scan inputs"
  }
  return [lindex $found 0]
}

# Reorder the scan chains by clock leaf
# The chains were stitched by place before the tree existed, so neighbours on
# a chain often hang on different leaves, and the shift paths then miss hold
# by the skew between them. Each chain keeps its flops and its ends, but the
# flops of one leaf follow each other, and the leaves keep the order in which
# the chain first met them. Only scan inputs are moved, which no function
# reads while scan_en is low.
set relinked 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set head [[$block findBTerm scan_in\[$chain\]] getNet]
  set flops {}
  set inputs {}
  set iterm [scan_successor $head]
  while {$iterm ne ""} {
    lappend flops [$iterm getInst]
    lappend inputs $iterm
    set iterm [scan_successor [[[$iterm getInst] findITerm QN] getNet]]
  }
  set first_net [[lindex $inputs 0] getNet]

  # Order the flops by leaf
  # The last flop stays last, because the wire from it to scan_out may also
  # feed logic.
  set leaf_order {}
  foreach flop [lrange $flops 0 end-1] {
    dict lappend leaf_order [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set order [concat {*}[dict values $leaf_order] [lindex $flops end]]

  # Relink the chain
  set source $first_net
  foreach flop $order {
    set input [$flop findITerm SI]
    if {[$input getNet] ne $source} {
      $input disconnect
      $input connect $source
      incr relinked
    }
    set source [[$flop findITerm QN] getNet]
  }
  puts "Scan chain $chain: [llength $flops] flops on [dict size $leaf_order] leaves"
}

# Remove buffers that now drive nothing
# Repair had buffered some long scan nets, and the reordered chains no longer
# pass all of those buffers.
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || ([llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1)} {
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      odb::dbInst_destroy $inst
      incr removed
      set again 1
    }
  }
}
puts "Scan inputs relinked: $relinked, idle buffers removed: $removed"
detailed_placement
estimate_parasitics -placement

# Report the clock by sink group
# Slice registers are taken at the slice pin plus the insertion of the view.
# Skew spans every register and SRAM pin of both levels, and insertion is the
# latest arrival with the late derate.
foreach scene {slow fast} {
  set groups [dict create \
    "slice registers" [lmap pin $slice_clock_pins {expr {[clock_arrival $pin $scene] + [slice_insertion $pin $scene]}}] \
    "spine registers" [lmap pin $spine_clock_pins {clock_arrival $pin $scene}] \
    "metric capture" [lmap pin $early_clock_pins {clock_arrival $pin $scene}] \
    "tone launch" [lmap pin $late_clock_pins {clock_arrival $pin $scene}] \
    "spine SRAMs" [lmap pin $sram_clock_pins {clock_arrival $pin $scene}]]
  puts "Clock at $scene corner, ps:"
  set all {}
  dict for {group times} $groups {
    puts [format "  %-16s %5d sinks  min %6.1f  mean %6.1f  max %6.1f" $group [llength $times] \
      [tcl::mathfunc::min {*}$times] [mean $times] [tcl::mathfunc::max {*}$times]]
    lappend all {*}$times
  }
  set late 0.0
  foreach pin [concat $slice_clock_pins $spine_clock_pins $early_clock_pins $late_clock_pins $sram_clock_pins] {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> arrival
    if {$pin in $slice_clock_pins} {
      set arrival [expr {$arrival + 1.05 * [slice_insertion $pin $scene]}]
    }
    set late [expr {max($late, $arrival)}]
  }
  puts [format "  skew %.1f ps, insertion with late derate %.1f ps" \
    [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}] $late]
}

# Freeze the clock network
# Repair would otherwise resize or rebuffer the tree and undo the balance.
set clock_cells {}
set clock_nets {}
set work [list $clock_net]
while {[llength $work] > 0} {
  set work [lassign $work net]
  lappend clock_nets [$net getName]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![$iterm isInputSignal] || !([string match BUF* $master] || [string match ICG* $master])} {
      continue
    }
    lappend clock_cells [$inst getName]
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend work [$output getNet]
      }
    }
  }
}
set_dont_touch [get_cells $clock_cells]
set_dont_touch [get_nets $clock_nets]
puts "Clock network: [llength $clock_cells] cells, [llength $clock_nets] nets"

# Time against the built tree
# The port budgets follow the registers' mean clock once the tree is marked
# as built.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# Repair setup and hold
set cells_before [llength [$block getInsts]]
repair_timing -setup -setup_margin $setup_margin
set cells_setup [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin
set hold_buffers [expr {[llength [$block getInsts]] - $cells_setup}]
detailed_placement
check_placement
puts "Repair added [expr {$cells_setup - $cells_before}] cells for setup and $hold_buffers for hold"

# Report the tree stage
global_connect
estimate_parasitics -placement
foreach scene {slow fast} {
  foreach side {max min} {
    report_checks -scenes $scene -path_delay $side -group_path_count 1 -format end
  }
}
report_tns -max
report_tns -min
report_checks -path_delay max -group_path_count 2 -format full_clock_expanded
report_checks -path_delay min -group_path_count 2 -format full_clock_expanded
report_design_area

write_db $build_dir/4_cts.odb
write_def $build_dir/4_cts.def
