# Layout figures of one level

read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set design [$block getName]
puts "Measuring $design in $::env(DATABASE)"

proc um {value} {
  expr {double($value) / [[ord::get_db_block] getDefUnits]}
}
proc area_um2 {master} {
  expr {[um [$master getWidth]] * [um [$master getHeight]]}
}

# Count the cells
# Fill and decap cells are left out, as in the sign-off cell count, and taps
# count towards utilization only. Hold buffers carry the name that repair
# gives them. Spare cells are counted apart and in none of the logic figures.
set cells 0
set spare_cells 0
set spare_area 0.0
set cell_area 0.0
set slvt_cells 0
set hold_buffers 0
set hold_area 0.0
set tap_area 0.0
set sram_area 0.0
set slices {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    if {[string match fakeram* $name]} {
      set sram_area [expr {$sram_area + [area_um2 $master]}]
    } else {
      dict set slices [$inst getName] $inst
    }
    continue
  }
  if {[regexp {^(FILLER|DECAP)} $name]} {
    continue
  }
  if {[string match TAPCELL* $name]} {
    set tap_area [expr {$tap_area + [area_um2 $master]}]
    continue
  }
  if {[string match spare_c* [$inst getName]]} {
    incr spare_cells
    set spare_area [expr {$spare_area + [area_um2 $master]}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [area_um2 $master]}]
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt_cells
  }
  if {[regexp {^hold(\d|_)} [$inst getName]]} {
    incr hold_buffers
    set hold_area [expr {$hold_area + [area_um2 $master]}]
  }
}
puts [format "%d cells, %.1f um2, %d SLVT, %d hold buffers of %.1f um2" $cells $cell_area $slvt_cells \
  $hold_buffers $hold_area]
puts [format "%d spare cells, %.1f um2" $spare_cells $spare_area]

# Find out whether the clock tree is built
set clock_loads [llength [[[$block findBTerm clk] getNet] getITerms]]
set clock_tree [expr {$clock_loads <= 64}]
puts "The clock port drives $clock_loads pins"

# Measure the outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $tap_area + $sram_area) / $core_area}]
set utilization_spares [expr {100.0 * ($cell_area + $spare_area + $tap_area + $sram_area) / $core_area}]
puts [format "Die %.3f x %.3f um" $die_width $die_height]
if {[dict size $slices] == 0} {
  puts [format "Utilization %.1f %% (cells, taps and SRAMs over the core), %.1f %% with the spares" \
    $utilization $utilization_spares]
}

# Find the pins off the spine edge
# A slice has every signal pin on its north edge. At the top every pin of a
# slice lies on the edge that faces the band.
set pins 0
set off_edge {}
set edge_reach 0.5
if {[dict size $slices] == 0} {
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr pins
    set box [$bterm getBBox]
    if {[um [expr {[$die yMax] - [$box yMax]}]] > $edge_reach} {
      lappend off_edge [$bterm getName]
    }
  }
} else {
  set middle [expr {([$die yMin] + [$die yMax]) / 2}]
  dict for {name inst} $slices {
    set box [$inst getBBox]
    set edge [expr {[$box yMax] < $middle ? [$box yMax] : [$box yMin]}]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      incr pins
      set pin_box [$iterm getBBox]
      set centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      if {[um [expr {abs($centre - $edge)}]] > $edge_reach} {
        lappend off_edge $name/[[$iterm getMTerm] getName]
      }
    }
  }
}
puts "[llength $off_edge] of $pins slice pins off the spine edge"

# Measure the channels
# Each row of slices has a west and an east one, and the channel lies
# between them.
set channels {}
if {[dict size $slices] > 0} {
  set rows {}
  dict for {name inst} $slices {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] $box
  }
  dict for {y boxes} $rows {
    set boxes [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $boxes]
    for {set index 1} {$index < [llength $boxes]} {incr index} {
      lappend channels [um [expr {[[lindex $boxes $index] xMin] - [[lindex $boxes $index-1] xMax]}]]
    }
  }
  puts "Channels [join [lmap width $channels {format %.3f $width}] {, }] um"
}

# Write the figures
set out [open $::env(FIGURES_OUT) w]
foreach {key value} [list design $design database $::env(DATABASE) cells $cells cell_area_um2 $cell_area \
    slvt_cells $slvt_cells hold_buffers $hold_buffers hold_area_um2 $hold_area clock_tree $clock_tree \
    die_width_um $die_width die_height_um $die_height utilization_pct $utilization \
    utilization_spares_pct $utilization_spares spare_cells $spare_cells spare_area_um2 $spare_area slices [dict size $slices] \
    slice_pins $pins pins_off_edge [llength $off_edge] first_off_edge [lindex $off_edge 0] \
    channels_um [join $channels ,]] {
  puts $out "$key\t$value"
}
close $out
puts "Wrote $::env(FIGURES_OUT)"
