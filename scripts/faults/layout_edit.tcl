# Layout edit with incremental routing

# Load the layout at the slow corner
set flow_dir [file normalize [file join [file dirname [info script]] .. .. flow]]
source $flow_dir/libraries.tcl
source $flow_dir/settings_[dict get {pucch_slice slice pucch_rx top} $design].tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 1}]
foreach lib $lib_files {
  read_liberty $lib
}
read_db $::env(DATABASE)
source $platform_dir/setRC.tcl
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER \
  -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Make room and follow the edit
# Fill gives way to the new cells, and the global router notes each net that
# the edit touches, so that only those are routed again.
remove_fillers
global_route -start_incremental

# Legalize, route and write the edited layout
# Extraction refuses a net whose metal misses a pin or touches another net,
# so every touched net must be routed again in detail.
proc finish_edit {} {
  global MIN_ROUTING_LAYER MAX_ROUTING_LAYER
  detailed_placement
  check_placement
  global_route -end_incremental
  detailed_route -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER
  write_db $::env(DATABASE_OUT)
}
