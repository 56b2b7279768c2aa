# Floorplan and scan check

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/libraries.tcl
source $flow_dir/settings_[dict get {pucch_slice slice pucch_rx top} $design].tcl

# Floorplan and scan targets
set target_utilization 53
set target_aspect 2.0
set target_chains 8
set channel_limit 10.0
set band_limit 50.0
set slice_plan {u_slice0 {R0 west south} u_slice1 {MX west north} u_slice2 {MY east south} u_slice3 {R180 east north}}
# keeps the band routable
set band_utilization_max 70

# Read the layout
# LAYOUT may name another .odb, or a .def, in place of the placed database.
if {[info exists ::env(LAYOUT)]} {
  set layout $::env(LAYOUT)
} else {
  set layout $::env(BUILD_DIR)/3_place.odb
}
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_def $layout
}
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "Checking $layout"

# Record results
set passed 0
set failed 0
proc result {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}
proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDefUnits]}]
}
proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
proc area_um2 {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}
proc faults {items} {
  return [expr {[llength $items] ? [join [lrange $items 0 4] {; }] : "no faults"}]
}
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Sort the instances
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set srams [lmap inst $macros {expr {[string match fakeram* [[$inst getMaster] getName]] ? $inst : [continue]}}]
lassign [box_um $die] die_x0 die_y0 die_x1 die_y1
lassign [box_um $core] core_x0 core_y0 core_x1 core_y1
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]

# Check the settings
result settings [expr {$scan_chains == $target_chains}] "$scan_chains chains a level, $target_chains planned"
set limits_file signoff/$design.limits.toml
set limits [read [open $limits_file]]
regexp {\ntop_layer\s*=\s*"(\w+)"} $limits -> top_layer
regexp {\ntop_supply_layer\s*=\s*"(\w+)"} $limits -> top_supply_layer
proc level {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}
result routing_layers [expr {$MAX_ROUTING_LAYER eq $top_layer && [level $MIN_CLK_ROUTING_LAYER] <= [level $top_layer]}] \
  "signals $MIN_ROUTING_LAYER to $MAX_ROUTING_LAYER, clock trunks from $MIN_CLK_ROUTING_LAYER, limit $top_layer"

# Check the pins
# Signal pins may not lie above the signal limit, and supply pins lie on the
# supply limit alone.
set high_pins {}
set supply_layers {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        dict set supply_layers $layer 1
      } elseif {[level $layer] > [level $top_layer]} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
result pin_layers [expr {[llength $high_pins] == 0}] "[llength $high_pins] signal pins above $top_layer"
result supply_pins [expr {[dict keys $supply_layers] eq [list $top_supply_layer]}] \
  "supply pins on [dict keys $supply_layers], limit $top_supply_layer"

# Find the side of every signal pin
proc pin_place {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set die [[ord::get_db_block] getDieArea]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set sides [list \
    [list west [expr {$x - [um [$die xMin]]}]] [list east [expr {[um [$die xMax]] - $x}]] \
    [list south [expr {$y - [um [$die yMin]]}]] [list north [expr {[um [$die yMax]] - $y}]]]
  set nearest [lindex [lsort -real -index 1 $sides] 0]
  return [list [lindex $nearest 0] $x $y [lindex $nearest 1]]
}
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    dict set pins [$bterm getName] [pin_place $bterm]
  }
}

# Check the chains
# Each chain is traced from scan_in[i] through buffers and inverters to SI
# pins, then on from each flop's QN, and must end on scan_out[i].
proc chain_stops {net} {
  set stops {}
  set work [list $net]
  set seen {}
  while {[llength $work] > 0} {
    set work [lassign $work net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend stops [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend stops [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend work [$output getNet]
          }
        }
      }
    }
  }
  return $stops
}
# A spare flop, whose clock is on a spare tie-off net, is on no chain.
proc tied_clock {inst} {
  set net [[$inst findITerm CLK] getNet]
  expr {$net ne "NULL" && [regexp {^spare_c\d+_low_\d+$} [$net getName]]}
}
set flops [lmap inst $cells {expr {[string match SDFH* [[$inst getMaster] getName]]
  && ![tied_clock $inst] ? $inst : [continue]}}]
set stitched {}
set lengths {}
set broken {}
for {set chain 0} {$chain < $target_chains} {incr chain} {
  set port [$block findBTerm scan_in\[$chain\]]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend broken "scan_in\[$chain\] missing"
    continue
  }
  set net [$port getNet]
  set length 0
  set end ""
  while {1} {
    set stops [chain_stops $net]
    if {[llength $stops] != 1} {
      set end "[llength $stops] next stops after $length flops"
      break
    }
    lassign [lindex $stops 0] kind stop
    if {$kind eq "port"} {
      set end $stop
      break
    }
    if {[dict exists $stitched $stop]} {
      set end "a loop after $length flops"
      break
    }
    dict set stitched $stop $chain
    incr length
    set net [[$stop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set end "an open QN after $length flops"
      break
    }
  }
  if {$end ne "scan_out\[$chain\]"} {
    lappend broken "chain $chain ends at $end"
  }
  lappend lengths $length
}
set unstitched [expr {[llength $flops] - [dict size $stitched]}]
set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : 0}]
result chains [expr {[llength $broken] == 0 && $unstitched == 0 && $spread <= 1}] \
  "lengths $lengths, $unstitched flops outside, [faults $broken]"

# Check the macros
# Every macro lies inside the die, is fixed, and overlaps no other macro.
set illegal {}
foreach macro $macros {
  set box [box_um [$macro getBBox]]
  lassign $box x0 y0 x1 y1
  if {$x0 < $die_x0 || $y0 < $die_y0 || $x1 > $die_x1 || $y1 > $die_y1} {
    lappend illegal "[$macro getName] outside the die"
  }
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend illegal "[$macro getName] [$macro getPlacementStatus]"
  }
  foreach other $macros {
    if {$other ne $macro && [overlaps $box [box_um [$other getBBox]]]} {
      lappend illegal "[$macro getName] overlaps [$other getName]"
    }
  }
}
result macros [expr {[llength $illegal] == 0}] "[llength $macros] macros, [faults $illegal]"

# Check the keep-outs
# No row and no cell but a tap may lie within the row halo of a macro.
set intruders 0
foreach macro $macros {
  lassign [box_um [$macro getBBox]] x0 y0 x1 y1
  set halo [list [expr {$x0 - $MACRO_ROWS_HALO_X + 0.001}] [expr {$y0 - $MACRO_ROWS_HALO_Y + 0.001}] \
    [expr {$x1 + $MACRO_ROWS_HALO_X - 0.001}] [expr {$y1 + $MACRO_ROWS_HALO_Y - 0.001}]]
  foreach row [$block getRows] {
    if {[overlaps $halo [box_um [$row getBBox]]]} {
      incr intruders
    }
  }
  foreach inst $cells {
    if {[overlaps $halo [box_um [$inst getBBox]]]} {
      incr intruders
    }
  }
}
result macro_halo [expr {$intruders == 0}] "$intruders rows or cells within the halo of [llength $macros] macros"

# Every SRAM has a blockage strip beside its pin edge.
set bare {}
foreach sram $srams {
  lassign [box_um [$sram getBBox]] x0 y0 x1 y1
  foreach iterm [$sram getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      lassign [$iterm getAvgXY] found pin_x
      break
    }
  }
  set west [expr {abs([um $pin_x] - $x0) < abs([um $pin_x] - $x1)}]
  set reach [expr {$MACRO_ROWS_HALO_X + 1.0}]
  set edge [expr {$west ? [list [expr {$x0 - $reach}] $y0 $x0 $y1] : [list $x1 $y0 [expr {$x1 + $reach}] $y1]}]
  set found 0
  foreach blockage [$block getBlockages] {
    set box [box_um [$blockage getBBox]]
    if {[overlaps $edge $box] && [lindex $box 2] - [lindex $box 0] >= 0.5} {
      set found 1
    }
  }
  if {!$found} {
    lappend bare [$sram getName]
  }
}
result hold_room [expr {[llength $bare] == 0}] "[llength $srams] SRAMs, [faults [lmap name $bare {string cat $name " has no strip"}]]"

if {$design eq "pucch_slice"} {

  # Check the outline
  set aspect [expr {$die_height / $die_width}]
  result outline [expr {abs($aspect - $target_aspect) <= 0.02 * $target_aspect}] \
    [format "die %.3f x %.3f um, aspect %.3f" $die_width $die_height $aspect]

  # Check the utilization
  # Taps, scan, and placement repair add up to 10 points to the floorplan's
  # target. Where the SRAM stack set the outline, the target is a ceiling only.
  set used 0.0
  foreach inst [$block getInsts] {
    set used [expr {$used + [area_um2 [$inst getMaster]]}]
  }
  set utilization [expr {100.0 * $used / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]
  set sram_height [um [[[lindex $srams 0] getMaster] getHeight]]
  lassign $CORE_MARGIN margin_bottom margin_top
  set stack_bound [expr {$die_height <= 2 * $sram_height + $pin_band_min + $margin_bottom + $margin_top + 1.0}]
  set low [expr {$stack_bound ? 0 : $target_utilization - 3}]
  result utilization [expr {$utilization >= $low && $utilization <= $target_utilization + 10}] \
    [format "%.1f %% of the core, target %d %%%s" $utilization $target_utilization \
      [expr {$stack_bound ? ", outline set by the SRAM stack" : ""}]]

  # Check the pin sides
  set wrong {}
  foreach {name place} $pins {
    lassign $place side x y
    set half [expr {$x < $die_width / 2.0 ? "west" : "east"}]
    if {$side ne "north"} {
      lappend wrong "$name on the $side edge"
    } elseif {[string match pm_* $name] && $half ne "east"} {
      lappend wrong "$name on the west half"
    } elseif {$name ne "clk" && ![string match pm_* $name] && $half ne "west"} {
      lappend wrong "$name on the east half"
    }
  }
  set clk_offset [expr {abs([lindex [dict get $pins clk] 1] - $die_width / 2.0)}]
  if {$clk_offset > 0.048} {
    lappend wrong [format "clk %.3f um off centre" $clk_offset]
  }
  result pin_sides [expr {[llength $wrong] == 0}] "[dict size $pins] pins, [faults $wrong]"

  # Check the SRAM columns
  # West column MY and east column R0, flush with the long core edges and
  # stacked from the south core edge, the upper SRAM of a column twelve M4
  # pitches above the lower one.
  set wrong {}
  set sram_gap 0.576
  foreach sram $srams {
    lassign [box_um [$sram getBBox]] x0 y0 x1 y1
    set orientation [$sram getOrient]
    set column [expr {$x0 + $x1 < $die_width ? "west" : "east"}]
    set height [expr {$y1 - $y0}]
    set level [expr {($y0 - $core_y0) / ($height + $sram_gap)}]
    if {$column eq "west" && ($orientation ne "MY" || abs($x0 - $core_x0) > 0.001)} {
      lappend wrong "[$sram getName] $orientation at x $x0"
    }
    if {$column eq "east" && ($orientation ne "R0" || abs($x1 - $core_x1) > 0.001)} {
      lappend wrong "[$sram getName] $orientation at x $x1"
    }
    if {abs($level - round($level)) > 0.001 || round($level) > 1} {
      lappend wrong "[$sram getName] at y $y0"
    }
  }
  result macro_orientation [expr {[llength $srams] == 4 && [llength $wrong] == 0}] \
    "[llength $srams] SRAMs, [faults $wrong]"

} else {

  # Check the slice pairs and their spacing
  set wrong {}
  set slices {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "pucch_slice"} {
      dict set slices [$inst getName] $inst
    }
  }
  dict for {name plan} $slice_plan {
    lassign $plan orientation column row
    if {![dict exists $slices $name]} {
      lappend wrong "$name missing"
      continue
    }
    set inst [dict get $slices $name]
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set is_column [expr {$x0 + $x1 < $die_width ? "west" : "east"}]
    set is_row [expr {$y0 + $y1 < $die_height ? "south" : "north"}]
    if {[$inst getOrient] ne $orientation || $is_column ne $column || $is_row ne $row} {
      lappend wrong "$name [$inst getOrient] $is_row-$is_column"
    }
  }
  result macro_orientation [expr {[llength $wrong] == 0}] "[dict size $slices] slices, [faults $wrong]"
  lassign [box_um [[dict get $slices u_slice0] getBBox]] sw_x0 sw_y0 sw_x1 sw_y1
  lassign [box_um [[dict get $slices u_slice3] getBBox]] ne_x0 ne_y0 ne_x1 ne_y1
  set channel [expr {$ne_x0 - $sw_x1}]
  set band [expr {$ne_y0 - $sw_y1}]
  result channel [expr {$channel >= 0 && $channel <= $channel_limit}] [format "%.3f um, at most %.1f um" $channel $channel_limit]
  result outline [expr {$band >= $band_limit}] [format "die %.3f x %.3f um, band %.3f um, at least %.1f um" \
    $die_width $die_height $band $band_limit]

  # Check the channel and the band
  # The channel holds no rows and no cells, and every cell lies in the band.
  set channel_boxes [list [list $sw_x1 $die_y0 $ne_x0 $sw_y1] [list $sw_x1 $ne_y0 $ne_x0 $die_y1]]
  set band_box [list $die_x0 $sw_y1 $die_x1 $ne_y0]
  set strays 0
  foreach row [$block getRows] {
    foreach channel_box $channel_boxes {
      if {[overlaps $channel_box [box_um [$row getBBox]]]} {
        incr strays
      }
    }
  }
  set used 0.0
  foreach inst $cells {
    set box [box_um [$inst getBBox]]
    if {![overlaps $band_box $box]} {
      incr strays
    }
    set used [expr {$used + [area_um2 [$inst getMaster]]}]
  }
  foreach sram $srams {
    if {![overlaps $band_box [box_um [$sram getBBox]]] || [$sram getOrient] ni {R0 MY}} {
      incr strays
    }
    set used [expr {$used + [area_um2 [$sram getMaster]]}]
  }
  result keep_outs [expr {$strays == 0}] "$strays rows, cells or SRAMs in the channel or outside the band"
  set utilization [expr {100.0 * $used / ($die_width * $band)}]
  result utilization [expr {$utilization <= $band_utilization_max}] \
    [format "%.1f %% of the band, at most %d %%" $utilization $band_utilization_max]

  # Check the port sides
  # Inputs enter on the west edge of the band and outputs leave on its east edge.
  set wrong {}
  foreach {name place} $pins {
    lassign $place side x y
    set direction [[$block findBTerm $name] getIoType]
    set want [expr {$direction eq "INPUT" ? "west" : "east"}]
    if {$side ne $want || $y < $sw_y1 || $y > $ne_y0} {
      lappend wrong [format "%s on the %s edge at y %.2f" $name $side $y]
    }
  }
  result pin_sides [expr {[llength $wrong] == 0}] "[dict size $pins] ports, [faults $wrong]"
}

puts "check_floorplan: $passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
