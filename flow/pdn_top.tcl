# Top power grid

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, straps and mesh
# The mesh is fed on M9, and M6 crosses every slice to reach its M5 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
# The M6 straps sit 1.08 um off the half pitch, because at the half pitch a
# VSS strap covers the row of slice pins at the band's south edge and the
# router cannot reach them.
foreach {layer strap_width strap_spacing strap_pitch} [concat $band_strap $slice_strap $mesh_straps] {
  set strap_offset [expr {$strap_pitch / 2.0}]
  if {$layer eq "M6"} {
    set strap_offset [expr {$strap_offset + 1.08}]
  }
  add_pdn_stripe -grid core -layer $layer -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
    -offset $strap_offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Spread the upper via arrays
# pdngen's default arrays between M6 and M7 and between M8 and M9 put the cuts
# closer than the kit's cut spacing rules allow, so their pitch is set here.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch [list $via_pitch_m6_m7 $via_pitch_m6_m7]
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch [list $via_pitch_m8_m9 $via_pitch_m8_m9]

# Reach the slice straps
# Each slice draws about 58 mA through its M5 pins, so over the slices the M6
# straps are twice as dense and wider than in the band, which gives each
# crossing with a slice pin 16 cuts, and M7 is twice as dense. These straps
# replace the core straps over each slice and leave the band's routing alone.
define_pdn_grid -name slice -macro -cells pucch_slice -voltage_domains CORE
foreach {layer strap_width strap_spacing strap_pitch} $slice_mesh {
  add_pdn_stripe -grid slice -layer $layer -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
    -offset [expr {$strap_pitch / 2.0}]
}
add_pdn_connect -grid slice -layers {M5 M6}
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch [list $via_pitch_m6_m7 $via_pitch_m6_m7]
add_pdn_connect -grid slice -layers {M7 M8}

# Reach the SRAM supply stripes
define_pdn_grid -name sram -macro -cells fakeram_256x64 -voltage_domains CORE \
  -halo [list $MACRO_ROWS_HALO_X $MACRO_ROWS_HALO_Y]
add_pdn_connect -grid sram -layers {M4 M5}

# Keep the slice straps off the die edge
# The slices sit flush with the die edge and their grid follows their
# outline, so pdngen would run its M6 and M7 straps onto the edge and make
# supply pins of their ends. Blockages on those layers in the core margin end
# the straps inside it while pdngen runs, and leave the pins on M9 alone.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
lassign [lmap margin $CORE_MARGIN {expr {round($margin * $dbu)}}] edge_x edge_y
set edge_strips [list \
  [list [$die xMin] [$die yMin] [expr {[$die xMin] + $edge_x}] [$die yMax]] \
  [list [expr {[$die xMax] - $edge_x}] [$die yMin] [$die xMax] [$die yMax]] \
  [list [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + $edge_y}]] \
  [list [$die xMin] [expr {[$die yMax] - $edge_y}] [$die xMax] [$die yMax]]]
set edge_blockages {}
foreach layer {M6 M7} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  foreach strip $edge_strips {
    lappend edge_blockages [odb::dbObstruction_create $block $tech_layer {*}$strip]
  }
}

pdngen

# Free the margin for signal routing
foreach blockage $edge_blockages {
  odb::dbObstruction_destroy $blockage
}
