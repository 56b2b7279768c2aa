# Slice outline made square

# Read the slice
read_db $::env(DATABASE)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDefUnits]
puts [format "Die %.3f x %.3f um" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]

# Widen the die to its height
# It grows east, so the core, rows, cells and pins stay where they are and
# only the outline changes.
$block setDieArea [odb::Rect [$die xMin] [$die yMin] [expr {[$die xMin] + [$die dy]}] [$die yMax]]
set die [$block getDieArea]

write_db $::env(DATABASE_OUT)
puts [format "Wrote %s with a die of %.3f x %.3f um" $::env(DATABASE_OUT) [expr {double([$die dx]) / $dbu}] \
  [expr {double([$die dy]) / $dbu}]]
