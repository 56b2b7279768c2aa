# One spare cluster removed

read_db $::env(DATABASE)
set block [ord::get_db_block]
set prefix spare_c$::env(SPARE_CLUSTER)

# Collect the cluster and its tie nets
set cells [lmap inst [$block getInsts] {expr {[string match ${prefix}_* [$inst getName]] ? $inst : [continue]}}]
set nets [lmap net [$block getNets] {expr {[string match ${prefix}_low_* [$net getName]] ? $net : [continue]}}]
if {[llength $cells] == 0} {
  puts "No cluster $prefix in $::env(DATABASE)"
  exit 1
}
puts "Removing $prefix: [llength $cells] cells, [llength $nets] tie nets"

# Destroy them
# Their do-not-touch flags must be lifted first.
foreach object [concat $cells $nets] {
  $object setDoNotTouch 0
}
foreach inst $cells {
  odb::dbInst_destroy $inst
}
foreach net $nets {
  odb::dbNet_destroy $net
}

write_db $::env(DATABASE_OUT)
puts "Wrote $::env(DATABASE_OUT) without $prefix"
