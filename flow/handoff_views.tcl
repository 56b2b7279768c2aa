# Hand-off views of one level

set flow_dir [file dirname [file normalize [info script]]]
set design $::env(DESIGN)
source $flow_dir/settings_[dict get {pucch_slice slice pucch_rx top} $design].tcl
set build_dir $::env(BUILD_DIR)
set out_dir $::env(HANDOFF_DIR)
set work_dir $::env(WORK_DIR)
file mkdir $out_dir $work_dir

# Number of a metal layer
proc lef_layer_number {layer} {
  if {[regexp {^M(\d+)$} $layer -> number]} {
    return $number
  }
  return 0
}

# Read an abstract
# Gives the size, the pins with their direction, use and shapes, and the
# obstructions by layer.
proc read_abstract {text} {
  if {![regexp {SIZE ([0-9.]+) BY ([0-9.]+) ;} $text -> width height]} {
    error "abstract has no SIZE"
  }
  set pins [dict create]
  set blocked [dict create]
  set section ""
  set layer ""
  foreach line [split $text \n] {
    set line [string trim $line]
    if {[regexp {^LAYER (\S+) ;} $line -> layer]} {
      if {$section eq "obs" && ![dict exists $blocked $layer]} {
        dict set blocked $layer {}
      }
      continue
    }
    if {[regexp {^PIN (\S+)$} $line -> name]} {
      set section pin
      set pin $name
      dict set pins $pin [dict create direction "" use "" shapes {}]
    } elseif {$line eq "OBS"} {
      set section obs
    } elseif {$section eq "pin" && [regexp {^DIRECTION (\S+) ;} $line -> direction]} {
      dict set pins $pin direction $direction
    } elseif {$section eq "pin" && [regexp {^USE (\S+) ;} $line -> use]} {
      dict set pins $pin use $use
    } elseif {[regexp {^RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
      if {$section eq "pin"} {
        dict set pins $pin shapes [linsert [dict get $pins $pin shapes] end [list $layer $x0 $y0 $x1 $y1]]
      } elseif {$section eq "obs"} {
        dict lappend blocked $layer [list $x0 $y0 $x1 $y1]
      }
    } elseif {$section eq "pin" && $line eq "END $pin"} {
      set section ""
    }
  }
  return [list $width $height $pins $blocked]
}

# Supply pin shapes on one layer
proc supply_shapes {pins layer} {
  set boxes {}
  foreach {name pin} $pins {
    if {[dict get $pin use] ni {POWER GROUND}} {
      continue
    }
    foreach shape [dict get $pin shapes] {
      if {[lindex $shape 0] eq $layer} {
        lappend boxes [lrange $shape 1 end]
      }
    }
  }
  return $boxes
}

# Part of a box that others leave free
# The box is cut on the edges of the others, and the free cells are joined
# into runs along x, then runs of equal span along y. Edges keep their text,
# so the result repeats the LEF's numbers exactly.
proc uncovered {box others} {
  lassign $box x_low y_low x_high y_high
  set xs [list $x_low $x_high]
  set ys [list $y_low $y_high]
  foreach other $others {
    lassign $other x0 y0 x1 y1
    foreach x [list $x0 $x1] {
      if {$x > $x_low && $x < $x_high} {
        lappend xs $x
      }
    }
    foreach y [list $y0 $y1] {
      if {$y > $y_low && $y < $y_high} {
        lappend ys $y
      }
    }
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set free {}
  set open {}
  for {set row 0} {$row < [llength $ys] - 1} {incr row} {
    set y0 [lindex $ys $row]
    set y1 [lindex $ys $row+1]
    set y_mid [expr {($y0 + $y1) / 2.0}]
    set runs {}
    set start ""
    for {set column 0} {$column < [llength $xs] - 1} {incr column} {
      set x0 [lindex $xs $column]
      set x1 [lindex $xs $column+1]
      set x_mid [expr {($x0 + $x1) / 2.0}]
      set taken 0
      foreach other $others {
        lassign $other ox0 oy0 ox1 oy1
        if {$x_mid > $ox0 && $x_mid < $ox1 && $y_mid > $oy0 && $y_mid < $oy1} {
          set taken 1
          break
        }
      }
      if {!$taken && $start eq ""} {
        set start $x0
      } elseif {$taken && $start ne ""} {
        lappend runs [list $start $x0]
        set start ""
      }
    }
    if {$start ne ""} {
      lappend runs [list $start $x_high]
    }
    set next {}
    foreach run $runs {
      if {[dict exists $open $run]} {
        dict set next $run [dict get $open $run]
      } else {
        dict set next $run $y0
      }
    }
    dict for {run bottom} $open {
      if {![dict exists $next $run]} {
        lappend free [list [lindex $run 0] $bottom [lindex $run 1] $y0]
      }
    }
    set open $next
  }
  dict for {run bottom} $open {
    lappend free [list [lindex $run 0] $bottom [lindex $run 1] $y_high]
  }
  return $free
}

proc overlaps {box other} {
  lassign $box x0 y0 x1 y1
  lassign $other ox0 oy0 ox1 oy1
  return [expr {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1}]
}

# Check an abstract
# Signal pins must lie on their level's edges, on the pin layer of that edge.
# Every routing layer must be blocked over the whole outline, and each layer
# above them everywhere but on the supply pins. Each supply must have a pin on
# the highest metal that the level uses.
proc check_abstract {lef_file design pin_edges edge_layers blocked_top {die_size {}}} {
  set in [open $lef_file]
  set text [read $in]
  close $in
  lassign [read_abstract $text] width height pins blocked
  set outline [list 0 0 $width $height]
  set faults {}

  # Judge the outline
  if {![regexp "MACRO $design\\s" $text]} {
    lappend faults "no macro $design"
  }
  if {[llength $die_size] && ($width != [lindex $die_size 0] || $height != [lindex $die_size 1])} {
    lappend faults "size $width x $height differs from the die, [join $die_size { x }]"
  }

  # Judge the signal pins
  set summary [dict create]
  foreach {name pin} $pins {
    if {[dict get $pin use] in {POWER GROUND}} {
      continue
    }
    set direction [string tolower [dict get $pin direction]]
    if {![dict exists $pin_edges $direction]} {
      lappend faults "$name is $direction"
      continue
    }
    set edge [dict get $pin_edges $direction]
    set expected_layer [dict get $edge_layers $edge]
    if {[llength [dict get $pin shapes]] == 0} {
      lappend faults "$name has no shape"
    }
    foreach shape [dict get $pin shapes] {
      lassign $shape layer x0 y0 x1 y1
      set touches [dict create west [expr {$x0 == 0}] east [expr {$x1 == $width}] \
        south [expr {$y0 == 0}] north [expr {$y1 == $height}]]
      set sides [dict keys [dict filter $touches value 1]]
      set place [expr {[llength $sides] ? "at the [join $sides /] edge" : "inside the outline"}]
      if {$layer ne $expected_layer || $edge ni $sides} {
        lappend faults "$name lies on $layer $place ($x0 $y0), not on $expected_layer at the $edge edge"
      }
      dict incr summary "[dict get $pin direction] $layer $place"
    }
  }
  foreach {key count} $summary {
    puts "LEF pins: $count $key"
  }

  # Judge the obstructions
  set top_metal 0
  foreach layer [lsort -dictionary [dict keys $blocked]] {
    set number [lef_layer_number $layer]
    set top_metal [expr {max($top_metal, $number)}]
    set boxes [dict get $blocked $layer]
    set supplies [supply_shapes $pins $layer]
    puts "LEF obstruction: $layer, [llength $boxes] shapes"
    if {$number > $blocked_top} {
      set open [uncovered $outline [concat $boxes $supplies]]
      if {[llength $open]} {
        lappend faults "$layer is open in [llength $open] places, first [lindex $open 0]"
      }
      foreach box $boxes {
        foreach supply $supplies {
          if {[overlaps $box $supply]} {
            lappend faults "$layer is blocked over the supply pin at $supply"
          }
        }
      }
    }
  }
  for {set number 1} {$number <= $blocked_top} {incr number} {
    if {![dict exists $blocked M$number]
        || [llength [uncovered $outline [dict get $blocked M$number]]]} {
      lappend faults "M$number is not blocked over the outline"
    }
  }

  # Judge the supply pins
  foreach supply {VDD VSS} {
    if {![dict exists $pins $supply]} {
      lappend faults "no pin $supply"
      continue
    }
    set layers [dict create]
    foreach shape [dict get $pins $supply shapes] {
      dict incr layers [lindex $shape 0]
    }
    foreach layer [lsort -dictionary [dict keys $layers]] {
      puts "LEF supply: $supply [dict get $pins $supply use], [dict get $layers $layer] shapes on $layer"
    }
    if {![dict exists $layers M$top_metal]} {
      lappend faults "$supply has no shape on M$top_metal, the highest metal in use"
    }
  }

  foreach fault $faults {
    puts "LEF fault: $fault"
  }
  puts "LEF CHECK [expr {[llength $faults] ? "FAIL" : "PASS"}]: $lef_file, [llength $faults] faults"
  return [expr {[llength $faults] == 0}]
}

# Name the pin edges of each level
# The slice has every pin on its spine edge, the top its inputs on the west
# and its outputs on the east.
set pin_edges [dict get {pucch_slice {input north output north} pucch_rx {input west output east}} $design]
set edge_layers [dict create west $IO_PLACER_H east $IO_PLACER_H north $IO_PLACER_V south $IO_PLACER_V]
set blocked_top [lef_layer_number $MAX_ROUTING_LAYER]

# Check a given abstract alone
if {[info exists ::env(CHECK_LEF)]} {
  if {![check_abstract $::env(CHECK_LEF) $design $pin_edges $edge_layers $blocked_top]} {
    error "abstract $::env(CHECK_LEF) failed its check"
  }
  return
}

# Write the constraints of one mode
# Both corners are loaded as at the final stage, so that the budgets take the
# same reference register. The slices' timing views are left out, because a
# view cannot follow the scan_en that shift holds at 1, which the timer
# reports as an error. The budgets count from the top's own registers, so the
# functional file comes out as the final stage wrote it.
#
# The written file names the slow library on each driving cell, which a
# session of another corner lacks, so the library is dropped and the cell is
# found in whichever corner is read.
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
  foreach corner_name {slow fast} {
    set ::env(CORNER) $corner_name
    source $flow_dir/libraries.tcl
    dict set corner_libs $corner_name [lsearch -all -inline -not -glob $lib_files */pucch_slice_*.lib]
  }
  unset ::env(CORNER)
  define_corners {*}[dict keys $corner_libs]
  dict for {corner_name libs} $corner_libs {
    foreach lib $libs {
      read_liberty -corner $corner_name $lib
    }
  }
  read_db $build_dir/6_final.odb
  read_spef $build_dir/6_final_rcx.spef
  set ::clock_tree_built 1
  read_sdc constraints/${design}_$mode.sdc

  write_sdc $work_dir/${design}_$mode.sdc
  set in [open $work_dir/${design}_$mode.sdc]
  set out [open $out_dir/${design}_$mode.sdc w]
  while {[gets $in line] >= 0} {
    if {[string match "set_driving_cell *" $line]} {
      regsub {^set_driving_cell -library \S+ } $line {set_driving_cell } line
    }
    puts $out $line
  }
  close $in
  close $out
  puts "Wrote $out_dir/${design}_$mode.sdc"
  return
}

# Load the level at one corner
source $flow_dir/libraries.tcl
read_db $build_dir/6_final.odb
foreach lib $lib_files {
  read_liberty $lib
}
source $platform_dir/setRC.tcl

# Read the extracted wires
# They come from the extraction that sign-off also makes.
read_spef $build_dir/6_final_rcx.spef

# Time the level on its tree
# The SDC comes after the parasitics, because its port budgets follow the
# mean register clock that they give.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# Write the timing view
write_timing_model -library_name ${design}_$corner -cell_name $design $out_dir/${design}_$corner.lib
puts "Wrote $out_dir/${design}_$corner.lib"
if {$corner ne "typical"} {
  return
}

# Write the abstract
write_abstract_lef -bloat_occupied_layers $work_dir/$design.lef
set in [open $work_dir/$design.lef]
set text [read $in]
close $in

# Open the supply pins of the grid layers
# Every layer in use is blocked over the whole outline. Layers above the
# routing layers carry only the grid, and are opened where the supply pins
# lie, so that the chip's grid can land on them while no chip wire crosses
# the block.
lassign [read_abstract $text] width height pins blocked
if {![regexp -indices {\n  OBS\n(.*?)\n  END\n} $text -> range]} {
  error "$work_dir/$design.lef has no obstructions"
}
set obstructions {}
foreach layer [dict keys $blocked] {
  append obstructions "    LAYER $layer ;\n"
  set boxes [dict get $blocked $layer]
  if {[lef_layer_number $layer] > $blocked_top} {
    set boxes [uncovered [list 0 0 $width $height] [supply_shapes $pins $layer]]
  }
  foreach box $boxes {
    append obstructions "     RECT  [join $box] ;\n"
  }
}
set out [open $out_dir/$design.lef w]
puts -nonewline $out [string replace $text {*}$range [string trimright $obstructions \n]]
close $out
puts "Wrote $out_dir/$design.lef"

# Check the abstract
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_size [list [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
if {![check_abstract $out_dir/$design.lef $design $pin_edges $edge_layers $blocked_top $die_size]} {
  error "abstract $out_dir/$design.lef failed its check"
}
