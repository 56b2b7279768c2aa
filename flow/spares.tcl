# Spare cell clusters

source [file dirname [file normalize [info script]]]/spare_plan.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Collect the rows
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set rows_box [list [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 0}]] \
  [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 1}]] \
  [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 2}]] \
  [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 3}]]]

# Collect what the clusters keep off
# SRAM halos, placement blockages (the strips kept for the SRAM hold buffers
# and the freed rows beside the top's west SRAM) and placement regions (the
# top's fan-out strips) are blocked, and so is a band along each edge with
# pins, where the port buffers stand.
set halo_x [expr {round($MACRO_ROWS_HALO_X * $dbu)}]
set halo_y [expr {round($MACRO_ROWS_HALO_Y * $dbu)}]
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set die [$block getDieArea]
set margin [expr {round($spare_edge_margin * $dbu)}]
set pin_edges {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set edge [lindex [lsort -integer -index 1 [list [list left [expr {$x - [$die xMin]}]] \
    [list right [expr {[$die xMax] - $x}]] [list bottom [expr {$y - [$die yMin]}]] \
    [list top [expr {[$die yMax] - $y}]]]] 0 0]
  dict set pin_edges $edge 1
}
# The band is measured from the core's edge, where the rows end.
set core [$block getCoreArea]
foreach edge [dict keys $pin_edges] {
  lappend blocked [dict get [list \
    left [list [$die xMin] [$die yMin] [expr {[$core xMin] + $margin}] [$die yMax]] \
    right [list [expr {[$core xMax] - $margin}] [$die yMin] [$die xMax] [$die yMax]] \
    bottom [list [$die xMin] [$die yMin] [$die xMax] [expr {[$core yMin] + $margin}]] \
    top [list [$die xMin] [expr {[$core yMax] - $margin}] [$die xMax] [$die yMax]]] $edge]
}
puts "spares: pin edges [dict keys $pin_edges], [llength $blocked] blocked boxes"

# Free pieces of the rows within one box
proc free_pieces {rows blocked box} {
  lassign $box x0 y0 x1 y1
  set pieces {}
  foreach row $rows {
    lassign $row rx0 ry0 rx1 ry1
    if {$ry0 < $y0 || $ry1 > $y1 || $rx1 <= $x0 || $rx0 >= $x1} {
      continue
    }
    set spans [list [list [expr {max($rx0, $x0)}] [expr {min($rx1, $x1)}]]]
    foreach block_box $blocked {
      lassign $block_box bx0 by0 bx1 by1
      if {$by1 <= $ry0 || $by0 >= $ry1} {
        continue
      }
      set cut {}
      foreach span $spans {
        lassign $span sx0 sx1
        if {$bx1 <= $sx0 || $bx0 >= $sx1} {
          lappend cut $span
          continue
        }
        if {$bx0 > $sx0} {
          lappend cut [list $sx0 $bx0]
        }
        if {$bx1 < $sx1} {
          lappend cut [list $bx1 $sx1]
        }
      }
      set spans $cut
    }
    foreach span $spans {
      lappend pieces [list [lindex $span 0] $ry0 [lindex $span 1] $ry1]
    }
  }
  return $pieces
}

# Lay the grid over the rows
lassign $rows_box gx0 gy0 gx1 gy1
set pitch [expr {$spare_pitch * $dbu}]
set columns [expr {int(ceil(($gx1 - $gx0) / $pitch))}]
set lines [expr {int(ceil(($gy1 - $gy0) / $pitch))}]
set tile_x [expr {double($gx1 - $gx0) / $columns}]
set tile_y [expr {double($gy1 - $gy0) / $lines}]
puts [format "spares: grid of %d x %d tiles, %.2f x %.2f um" $columns $lines \
  [expr {$tile_x / $dbu}] [expr {$tile_y / $dbu}]]

# Size one cluster
set cluster_width 0
set cells {}
foreach {kind cell count} $spare_mix {
  set master [$db findMaster $cell]
  if {$master eq "NULL"} {
    error "spare cell $cell is not in the libraries"
  }
  for {set index 0} {$index < $count} {incr index} {
    lappend cells [list $kind $index $master]
    incr cluster_width [$master getWidth]
  }
}
set tieoff_master [$db findMaster $spare_tieoff]
incr cluster_width [expr {$spare_tieoffs * [$tieoff_master getWidth]}]
set cluster_lines 4
set line_width [expr {$cluster_width / $cluster_lines + [$tieoff_master getWidth]}]

# Place one cluster at each tile with enough free rows
# The cluster goes on the free row piece nearest the tile's centre, in four
# rows of cells, and detailed placement legalizes it with the logic.
set clusters {}
for {set line 0} {$line < $lines} {incr line} {
  for {set column 0} {$column < $columns} {incr column} {
    set box [list [expr {round($gx0 + $column * $tile_x)}] [expr {round($gy0 + $line * $tile_y)}] \
      [expr {round($gx0 + ($column + 1) * $tile_x)}] [expr {round($gy0 + ($line + 1) * $tile_y)}]]
    set pieces [free_pieces $rows $blocked $box]
    set area 0.0
    foreach piece $pieces {
      lassign $piece px0 py0 px1 py1
      set area [expr {$area + double($px1 - $px0) * ($py1 - $py0)}]
    }
    if {$area < $spare_tile_min * $tile_x * $tile_y} {
      continue
    }
    set centre_x [expr {([lindex $box 0] + [lindex $box 2]) / 2}]
    set centre_y [expr {([lindex $box 1] + [lindex $box 3]) / 2}]
    set best {}
    foreach piece $pieces {
      lassign $piece px0 py0 px1 py1
      if {$px1 - $px0 < $line_width} {
        continue
      }
      set x [expr {min(max($centre_x - $line_width / 2, $px0), $px1 - $line_width)}]
      set distance [expr {abs($x + $line_width / 2 - $centre_x) + abs($py0 - $centre_y)}]
      if {$best eq "" || $distance < [lindex $best 2]} {
        set best [list $x $py0 $distance]
      }
    }
    if {$best ne ""} {
      lappend clusters [lrange $best 0 1]
    }
  }
}
if {[llength $clusters] == 0} {
  error "no tile has room for a spare cluster"
}

# Count the inputs of one cluster
set cluster_inputs 0
foreach cell $cells {
  foreach mterm [[lindex $cell 2] getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
      incr cluster_inputs
    }
  }
}

# Insert the clusters
# The inputs are split in order among the tie-offs, so each ties its share of
# neighbouring cells.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set inserted 0
set area 0.0
set number 0
foreach cluster $clusters {
  lassign $cluster x0 y0
  set x0 [expr {$x0 - ($x0 % $site_width)}]
  set prefix [format spare_c%02d $number]
  incr number
  set tie_nets {}
  set members {}
  for {set tie 0} {$tie < $spare_tieoffs} {incr tie} {
    set tieoff [odb::dbInst_create $block $tieoff_master ${prefix}_tieoff_$tie]
    set net [odb::dbNet_create $block ${prefix}_low_$tie]
    foreach mterm [$tieoff_master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL"} {
        [$tieoff findITerm [$mterm getName]] connect $net
      }
    }
    lappend tie_nets $net
    lappend members $tieoff
  }
  set inputs 0
  foreach cell $cells {
    lassign $cell kind index master
    set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$index]
    lappend members $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] in {SIGNAL CLOCK}} {
        $iterm connect [lindex $tie_nets [expr {$inputs * $spare_tieoffs / $cluster_inputs}]]
        incr inputs
      }
    }
  }
  set x $x0
  set y $y0
  foreach inst $members {
    set width [[$inst getMaster] getWidth]
    if {$x + $width > $x0 + $line_width} {
      set x $x0
      incr y $row_height
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x $width
    incr inserted
    set area [expr {$area + double($width) * $row_height / $dbu / $dbu}]
  }
}
puts [format "spares: %d clusters, %d cells, %.1f um2" [llength $clusters] $inserted $area]

# Keep repair off the spares
set_dont_touch [get_cells spare_c*]
set_dont_touch [get_nets spare_c*_low_*]
