# Clock ECO of the routed slice

set flow_dir [file dirname [file normalize [info script]]]
set design $::env(DESIGN)
source $flow_dir/settings_[dict get {pucch_slice slice pucch_rx top} $design].tcl
set build_dir $::env(BUILD_DIR)
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# Load the routed level at both corners
# After routing the register tree comes out slower than the short SRAM
# branches, so the SRAM pins lead the registers by more than the tree stage
# aimed from estimated wires. The routed slice is timed here on the extraction
# that sign-off makes, and each SRAM's feed and pin buffer take the threshold
# voltage that gives the least spread. The flavours share footprint and pins,
# so placement and routing stay as they are.
foreach corner_name {slow fast} {
  set ::env(CORNER) $corner_name
  source $flow_dir/libraries.tcl
  dict set corner_libs $corner_name $lib_files
}
unset ::env(CORNER)
define_corners {*}[dict keys $corner_libs]
dict for {corner_name libs} $corner_libs {
  foreach lib $libs {
    read_liberty -corner $corner_name $lib
  }
}
read_db $build_dir/5_2_route.odb
set block [ord::get_db_block]

# Extract the routed wires as sign-off does
# The via resistances are put back before the database is written.
source $flow_dir/via_resistance.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_3_eco.spef
read_spef $build_dir/5_3_eco.spef
restore_via_resistances

# Time the level on its tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
report_worst_slack -max
report_worst_slack -min

# Measure the clock without derates
# The budget's lines count arrivals without derates, each corner on its own.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
proc rise_arrival {pin corner} {
  tee -quiet -variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return $late
}
set register_pins {}
set sram_pins {}
foreach pin [all_registers -clock_pins] {
  set inst [$block findInst [get_full_name [$pin instance]]]
  if {[[$inst getMaster] isBlock]} {
    lappend sram_pins $pin
  } elseif {![string match ICG* [[$inst getMaster] getName]] && ![string match spare_c* [$inst getName]]} {
    lappend register_pins $pin
  }
}
puts "Clock pins: [llength $register_pins] registers, [llength $sram_pins] SRAMs"
proc register_clock {corner} {
  set arrivals [lmap pin $::register_pins {rise_arrival $pin $corner}]
  list [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]
}

# Judge one SRAM's branch
# The lead is the mean register clock less the SRAM's clock. The spread is the
# one that the SRAM gives the slice's registers: from their latest to the
# earlier of their earliest and the SRAM. A branch whose lead leaves the
# window at either corner is out.
proc judge_branch {sram_pin} {
  set leads {}
  set spreads {}
  foreach corner {slow fast} {
    lassign [register_clock $corner] mean low high
    set arrival [rise_arrival $sram_pin $corner]
    lappend leads [expr {$mean - $arrival}]
    lappend spreads [expr {$high - min($low, $arrival)}]
  }
  lassign $::sram_clock_lead lead_min lead_max
  set inside 1
  foreach lead $leads {
    if {$lead < $lead_min || $lead > $lead_max} {
      set inside 0
    }
  }
  list $inside [tcl::mathfunc::max {*}$spreads] $leads $spreads
}

# Choose each branch's flavours
# Of the branches inside the window, those within a tenth of a picosecond of
# the least spread tie, and the tie goes to the largest lead at the slow
# corner, which costs the SRAM inputs the least hold slack.
proc set_flavour {inst flavour} {
  set name [[$inst getMaster] getName]
  regsub {_ASAP7_75t_[A-Z]+$} $name "_ASAP7_75t_$flavour" name
  $inst swapMaster [[ord::get_db] findMaster $name]
}
unset_dont_touch [get_cells {sram_clock_buffer_* sram_pin_buffer_*}]
set chosen 0
foreach sram_pin $sram_pins {
  set sram [get_full_name [$sram_pin instance]]
  set pin_iterm [[$block findInst $sram] findITerm $sram_clock_pin]
  set pin_buffer [[[$pin_iterm getNet] getFirstOutput] getInst]
  set gate [[[[$pin_buffer findITerm A] getNet] getFirstOutput] getInst]
  set feed [[[[$gate findITerm CLK] getNet] getFirstOutput] getInst]
  if {![string match sram_pin_buffer_* [$pin_buffer getName]] || ![string match sram_clock_buffer_* [$feed getName]]} {
    error "$sram: the branch is [$feed getName], [$gate getName], [$pin_buffer getName]"
  }
  set options {}
  foreach feed_flavour $sram_branch_flavours {
    foreach pin_flavour $sram_branch_flavours {
      set_flavour $feed $feed_flavour
      set_flavour $pin_buffer $pin_flavour
      lassign [judge_branch $sram_pin] inside spread leads spreads
      puts [format "%s: feed %s, pin buffer %s: leads %.1f and %.1f ps, spreads %.1f and %.1f ps%s" \
        $sram $feed_flavour $pin_flavour {*}$leads {*}$spreads [expr {$inside ? "" : ", outside the window"}]]
      if {$inside} {
        lappend options [list $feed_flavour $pin_flavour $spread [lindex $leads 0]]
      }
    }
  }
  if {[llength $options] == 0} {
    error "$sram: no branch keeps the SRAM clock lead inside $sram_clock_lead ps"
  }
  set least [tcl::mathfunc::min {*}[lmap option $options {lindex $option 2}]]
  set best {}
  foreach option $options {
    if {[lindex $option 2] <= $least + 0.1 && ($best eq "" || [lindex $option 3] > [lindex $best 3])} {
      set best $option
    }
  }
  lassign $best feed_flavour pin_flavour
  set_flavour $feed $feed_flavour
  set_flavour $pin_buffer $pin_flavour
  lassign [judge_branch $sram_pin] inside spread leads spreads
  puts [format "%s takes feed %s and pin buffer %s: leads %.1f and %.1f ps, spreads %.1f and %.1f ps" \
    $sram [[$feed getMaster] getName] [[$pin_buffer getMaster] getName] {*}$leads {*}$spreads]
}
set_dont_touch [get_cells {sram_clock_buffer_* sram_pin_buffer_*}]

# Report the slice's clock and the SRAM inputs' hold
# Derates come back with the constraints.
foreach corner {slow fast} {
  lassign [register_clock $corner] mean low high
  set srams [lmap pin $sram_pins {rise_arrival $pin $corner}]
  puts [format "Clock at %s: registers %.1f to %.1f ps, mean %.1f ps; SRAMs %.1f to %.1f ps; spread with the SRAM pins %.1f ps" \
    $corner $low $high $mean [tcl::mathfunc::min {*}$srams] [tcl::mathfunc::max {*}$srams] \
    [expr {$high - min($low, [tcl::mathfunc::min {*}$srams])}]]
}
read_sdc $::env(SDC_FILE)
set worst_hold ""
foreach sram_pin $sram_pins {
  foreach pin [get_pins -of_objects [$sram_pin instance] -filter "direction == input"] {
    foreach key {slack_min_rise slack_min_fall} {
      set slack [get_property $pin $key]
      if {$slack ne "" && $slack ne "INF" && ($worst_hold eq "" || $slack < $worst_hold)} {
        set worst_hold $slack
      }
    }
  }
}
if {$worst_hold eq ""} {
  error "no hold slack at the SRAM inputs"
}
puts [format "Worst hold slack at the SRAM inputs: %.1f ps" $worst_hold]
if {$worst_hold < 0} {
  error "the SRAM inputs miss hold"
}
report_worst_slack -max
report_worst_slack -min

write_db $build_dir/5_3_eco.odb
