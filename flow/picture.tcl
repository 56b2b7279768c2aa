# Layout picture

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/libraries.tcl

# Read the layout
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH)
  : ([info exists ::env(PICTURE_AREA)] ? 1200 : 1600)}]

# Draw the supply grid of one area
# With PICTURE_AREA (x0 y0 x1 y1 in microns) only the supply nets and the
# instance outlines are drawn, so that the straps can be read.
if {[info exists ::env(PICTURE_AREA)]} {
  save_image -area $::env(PICTURE_AREA) -width $width -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} $::env(PICTURE)
  puts "Picture $::env(PICTURE) of $::env(PICTURE_AREA)"
} else {
  # Draw it without the supply grid
  # The straps would hide the cells.
  save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(PICTURE)
  puts "Picture $::env(PICTURE)"
}
