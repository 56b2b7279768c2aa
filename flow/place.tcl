# Placement

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/libraries.tcl
source $flow_dir/settings_[dict get {pucch_slice slice pucch_rx top} $design].tcl
set build_dir $::env(BUILD_DIR)
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# Load the floorplan
read_db $build_dir/2_floorplan.odb
foreach lib $lib_files {
  read_liberty $lib
}
tee -variable sdc_log [list read_sdc $::env(SDC_FILE)]
if {[regexp -nocase {not found} $sdc_log]} {
  error "a constraint matches nothing"
}
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER \
  -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER

# Place globally
global_placement -timing_driven -density $PLACE_DENSITY

# Stitch the scan chains
source $flow_dir/scan_stitch.tcl
global_placement -incremental -density $PLACE_DENSITY

# Insert the spare clusters
source $flow_dir/spares.tcl

# Check the constraints
tee -quiet -variable setup_log {check_setup -verbose -unconstrained_endpoints}
if {[regexp {There are (\d+) unconstrained endpoints} $setup_log -> unconstrained]} {
  puts $setup_log
  error "$unconstrained endpoints are unconstrained"
}

# Repair slew, load and fanout
# scan_en reaches every flop. Its fanout is limited so that it gets a buffer
# tree, and its case value is lifted meanwhile because repair leaves constant
# nets alone.
set_max_fanout $scan_enable_fanout [get_ports scan_en]
set scan_case [sta::pin_case_logic_value [sta::get_port_pin [get_ports scan_en]]]
if {$scan_case ne "X"} {
  unset_case_analysis [get_ports scan_en]
}
estimate_parasitics -placement
repair_design
if {$scan_case ne "X"} {
  set_case_analysis $scan_case [get_ports scan_en]
}
detailed_placement

# Fix the spares in place
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_c* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# Repair setup
estimate_parasitics -placement
repair_timing -setup

# Hold the SLVT share
# Setup repair spends SLVT freely. The SLVT cells with the most slack go back
# to LVT until the share is within slvt_share_max, and a repair with LVT cells
# only, the kept SLVT cells untouched, mends what that cost. A second round
# catches the share that the removed buffers raise.
proc core_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] eq "CORE" && ![string match spare_c* [$inst getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}
proc slvt_cells {cells} {
  lmap inst $cells {expr {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]] ? $inst : [continue]}}
}
proc lower_slvt_share {share_max} {
  set cells [core_cells]
  set slvt [slvt_cells $cells]
  set excess [expr {[llength $slvt] - int($share_max / 100.0 * [llength $cells])}]
  if {$excess <= 0} {
    return {}
  }
  set ranked {}
  foreach inst $slvt {
    set slack 1e30
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
      set pin_slack [get_property $pin slack_max]
      if {$pin_slack ne "" && $pin_slack < $slack} {
        set slack $pin_slack
      }
    }
    lappend ranked [list $inst $slack]
  }
  set ranked [lsort -real -decreasing -index 1 $ranked]
  foreach item [lrange $ranked 0 [expr {$excess - 1}]] {
    set inst [lindex $item 0]
    $inst swapMaster [[ord::get_db] findMaster [regsub {_SL$} [[$inst getMaster] getName] _L]]
  }
  puts [format "SLVT share: %d cells back to LVT, the last with %.1f ps of slack" \
    $excess [lindex $ranked [expr {$excess - 1}] 1]]
  return [lmap item [lrange $ranked $excess end] {get_cells [[lindex $item 0] getName]}]
}
for {set round 0} {$round < 2} {incr round} {
  set kept [lower_slvt_share $slvt_share_max]
  if {[llength $kept] == 0} {
    break
  }
  set_dont_touch $kept
  set_dont_use [get_lib_cells *_ASAP7_75t_SL]
  repair_timing -setup -skip_vt_swap
  unset_dont_touch $kept
}
detailed_placement
check_placement

# Check the supplies
global_connect
set open_supplies 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies > 0} {
  error "$open_supplies supply pins are unconnected"
}

# Report the placement
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
report_worst_slack -max
report_wns
report_tns
report_design_area
set cells [core_cells]
set slvt [slvt_cells $cells]
puts [format "SLVT share %.1f %% of %d logic cells" [expr {100.0 * [llength $slvt] / [llength $cells]}] [llength $cells]]
set spare_count [llength [lmap inst [[ord::get_db_block] getInsts] {expr {[string match spare_c* [$inst getName]] ? 1 : [continue]}}]]
puts "Spare cells $spare_count, apart from the logic cells"


write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def
