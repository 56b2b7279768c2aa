# Top floorplan

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/libraries.tcl
source $flow_dir/settings_top.tcl
set build_dir $::env(BUILD_DIR)
file mkdir $build_dir
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# Read the netlist
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $lib_files {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design pucch_rx
read_sdc $::env(SDC_FILE)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Find the slices and SRAMs
set slices {}
set srams {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    pucch_slice {dict set slices [$inst getName] $inst}
    fakeram_256x64 {lappend srams $inst}
  }
}
if {[lsort [dict keys $slices]] ne [lsort [dict keys $slice_orientations]]} {
  error "slices found: [dict keys $slices]"
}
if {[llength $srams] != 2} {
  error "expected two SRAMs in pucch_rx, found [llength $srams]"
}
set slice_master [$db findMaster pucch_slice]
set slice_width [expr {double([$slice_master getWidth]) / $dbu}]
set slice_height [expr {double([$slice_master getHeight]) / $dbu}]
set sram_master [$db findMaster fakeram_256x64]
set sram_width [expr {double([$sram_master getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]

# Size the channel and the band
# The die width must be a whole number of sites, and the mirrored east slices
# put their M5 pins on the top's tracks only where that width is 0.024 um past
# a multiple of 0.048. A width of 0.216 + n x 0.432 um meets both.
set steps [expr {round((2 * $slice_width + $channel_target - 0.216) / 0.432)}]
set channel [expr {$steps * 0.432 + 0.216 - 2 * $slice_width}]
if {$channel < 0 || $channel > $channel_max} {
  error [format "channel of %.3f um is outside 0 to %.1f um" $channel $channel_max]
}
set width [format %.3f [expr {2 * $slice_width + $channel}]]

# The band holds the SRAMs with rows above and below them, and the spine's
# cells and SRAMs at no more than band_utilization.
source $flow_dir/floorplan_common.tcl
set spine_area [expr {[scan_cell_area] + 2 * $sram_width * $sram_height}]
set band [expr {max($band_min, $sram_height + 2 * $band_clearance, 100.0 * $spine_area / $band_utilization / $width)}]
set band [expr {ceil($band / 0.54) * 0.54}]
puts [format "Spine %.1f um2 with scan flops and SRAMs" $spine_area]
set height [format %.3f [expr {2 * $slice_height + $band}]]
set band_low $slice_height
set band_high [expr {$slice_height + $band}]
puts [format "Die %s x %s um, channel %.3f um, band %.2f um" $width $height $channel $band]

# Make the rows
# The core stays a little inside the die, so that no rail or strap ends on
# the die edge as a supply pin. Rows under the slices and in the channel go
# when the taps are inserted.
lassign $CORE_MARGIN margin_x margin_y
initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list $margin_x $margin_y [expr {$width - $margin_x}] [expr {$height - $margin_y}]] \
  -site $PLACE_SITE
source $platform_dir/openRoad/make_tracks.tcl

# Place the slices
# Two mirrored pairs face the band, each slice's pin edge on it and flush with
# the die edges, so they reach past the core margin.
set east_x [expr {$slice_width + $channel}]
set north_y $band_high
set slice_sites [dict create \
  R0 [list 0 0] MX [list 0 $north_y] MY [list $east_x 0] R180 [list $east_x $north_y]]
dict for {name orientation} $slice_orientations {
  lassign [dict get $slice_sites $orientation] x y
  set inst [dict get $slices $name]
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "Placed %s at %.3f %.3f %.3f %.3f %s" $name \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}] $orientation]
}

# Place the SRAMs
# metric_sum sits at the die centre between the four pin groups. East of it the
# two SRAMs stand upright with their pin edges to the west, and ml_search and
# dec_egress follow towards the east edge. The west SRAM (cross_ram) faces the
# queue's registers west of the pair, which drive its address and write data
# and take its read data, and the east SRAM (energy_ram) faces the queue logic
# between the two. Mirrored to face east, the west SRAM sent those 137 nets
# round its corners, and global routing overflowed where they met the logic
# below it.
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
set sram_y [expr {round(($band_low + ($band - $sram_height) / 2.0) / 0.048) * 0.048}]
set west_x [expr {round(($width / 2.0 + $sram_offset) / 0.054) * 0.054}]
set east_sram_x [expr {$west_x + $sram_width + $sram_gap}]
foreach inst $srams x [list $west_x $east_sram_x] {
  place_macro -macro_name [$inst getName] -location [list $x $sram_y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  puts [format "Placed %s at %.3f %.3f R0" [$inst getName] $x $sram_y]
}

# Keep room for hold buffers
foreach inst $srams {
  keep_hold_room $inst $hold_buffers_per_input $MACRO_ROWS_HALO_X $TAP_CELL_NAME
}

# Keep the rows above and below the west SRAM free
# The SRAM blocks M2 and M4, so the wires that pass it between the band's west
# half and the logic east of it crowd into these rows. Soft blockages keep the
# placer's cells out of them, because with cells there the global routes
# overflowed at the SRAM's north-east corner.
set free_west [expr {$west_x - $MACRO_ROWS_HALO_X}]
set free_east [expr {$west_x + $sram_width + $MACRO_ROWS_HALO_X}]
create_blockage -soft -region [list $free_west $band_low $free_east $sram_y]
create_blockage -soft -region [list $free_west [expr {$sram_y + $sram_height}] $free_east $band_high]
puts [format "Rows kept free above and below the west SRAM: %.3f to %.3f um" $free_west $free_east]

# Place the ports
# Inputs and clk enter on the west edge of the band and outputs leave on its
# east edge. clk sits at the centre of its edge, where the trunk starts.
set centre_y [expr {($band_low + $band_high) / 2.0}]
place_pin -pin_name clk -layer $IO_PLACER_H -location [list 0 $centre_y] -force_to_die_boundary
set_io_pin_constraint -direction input -region left:$band_low-$band_high
set_io_pin_constraint -direction output -region right:$band_low-$band_high
place_pins -hor_layers $IO_PLACER_H -ver_layers $IO_PLACER_V -exclude top:* -exclude bottom:* \
  -exclude left:0-$band_low -exclude left:$band_high-$height \
  -exclude right:0-$band_low -exclude right:$band_high-$height

# Swap in scan flops
source $flow_dir/scan_swap.tcl

# Keep each slice's last fan-out stage at its tone pins
# The registers that launch a slice's tones and reset go in a strip of the band
# along that slice's input pins, so that the spine's part of each tone path
# stays inside the slice's input budget. Left free, the placer pulled the east
# slices' registers towards the west edge, up to 170 um from their pins. The
# groups are filled after the scan swap, which replaces every flop.
set stream 0
foreach name {u_slice0 u_slice1 u_slice2 u_slice3} {
  set xs {}
  foreach iterm [[dict get $slices $name] getITerms] {
    if {[string match tone_* [[$iterm getMTerm] getName]] || [[$iterm getMTerm] getName] eq "rst_n"} {
      set box [$iterm getBBox]
      lappend xs [$box xMin] [$box xMax]
    }
  }
  set low [expr {[tcl::mathfunc::min {*}$xs] - round($fanout_margin * $dbu)}]
  set high [expr {[tcl::mathfunc::max {*}$xs] + round($fanout_margin * $dbu)}]
  if {[dict get $slice_orientations $name] in {R0 MY}} {
    set bottom [expr {round($band_low * $dbu)}]
    set top [expr {round(($band_low + $fanout_strip) * $dbu)}]
  } else {
    set bottom [expr {round(($band_high - $fanout_strip) * $dbu)}]
    set top [expr {round($band_high * $dbu)}]
  }
  set region [odb::dbRegion_create $block fanout_$name]
  odb::dbBox_create $region $low $bottom $high $top
  set group [odb::dbGroup_create $region fanout_$name]
  set members 0
  foreach inst [$block getInsts] {
    if {[regexp {^u_spine\.u_fanout\.slice_([a-z_]+)\\?\[(\d+)\\?\]} [$inst getName] -> signal bit]} {
      set owner [expr {$signal eq "data" ? $bit / 32 : $bit}]
      if {$owner == $stream} {
        $group addInst $inst
        incr members
      }
    }
  }
  puts [format "Fan-out strip of %s: %.1f to %.1f um by %.1f to %.1f um, %d registers" $name \
    [expr {double($low) / $dbu}] [expr {double($high) / $dbu}] [expr {double($bottom) / $dbu}] \
    [expr {double($top) / $dbu}] $members]
  if {$members != 37} {
    error "$name has $members fan-out registers, not 32 data and 5 control bits"
  }
  incr stream
}

# Insert taps
tapcell -tapcell_master $TAP_CELL_NAME -endcap_master $TAP_CELL_NAME -distance $tap_distance \
  -halo_width_x $MACRO_ROWS_HALO_X -halo_width_y $MACRO_ROWS_HALO_Y -row_min_width $row_min_width

# Build the power grid
source $flow_dir/pdn_top.tcl
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

# Report the band's use
set band_area [expr {$width * $band}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "pucch_slice"} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
puts [format "Band utilization %.1f %% (cells, taps and SRAMs over the band)" [expr {100.0 * $cell_area / $band_area}]]

write_db $build_dir/2_floorplan.odb
write_def $build_dir/2_floorplan.def
