# Scan chain stitch

set block [ord::get_db_block]
set die [$block getDieArea]

# Find the flops
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
if {[llength $flops] < $scan_chains} {
  error "[llength $flops] scan flops cannot fill $scan_chains chains"
}

# Find the edge of each scan port
proc port_edge {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list \
    [list left [expr {$x - [$die xMin]}]] [list right [expr {[$die xMax] - $x}]] \
    [list bottom [expr {$y - [$die yMin]}]] [list top [expr {[$die yMax] - $y}]]]
  return [list [lindex [lsort -integer -index 1 $distances] 0 0] $x $y]
}
set scan_in {}
set scan_out {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  foreach {direction ports} {in scan_in out scan_out} {
    set bterm [$block findBTerm scan_${direction}\[$chain\]]
    if {$bterm eq "NULL"} {
      error "port scan_${direction}\[$chain\] is missing"
    }
    lappend $ports $bterm
  }
}
lassign [port_edge [lindex $scan_in 0]] in_edge
lassign [port_edge [lindex $scan_out 0]] out_edge

# Measure each flop against the input edge
# depth runs away from the scan_in edge and across runs along it.
set axes [dict get {left {x y} right {x y} bottom {y x} top {y x}} $in_edge]
set die_far [dict get [list left [$die xMin] right [$die xMax] bottom [$die yMin] top [$die yMax]] $in_edge]
set places {}
foreach flop $flops {
  set box [$flop getBBox]
  set centre [dict create x [expr {([$box xMin] + [$box xMax]) / 2}] y [expr {([$box yMin] + [$box yMax]) / 2}]]
  set depth [expr {abs([dict get $centre [lindex $axes 0]] - $die_far)}]
  lappend places [list $flop $depth [dict get $centre [lindex $axes 1]]]
}

# Cut the flops into strips across the input edge
# Strips follow the order of the scan_in pins along that edge, so no chain
# crosses another on its way in.
set places [lsort -integer -index 2 $places]
set pin_order {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lassign [port_edge [lindex $scan_in $chain]] edge x y
  lappend pin_order [list $chain [expr {[lindex $axes 1] eq "x" ? $x : $y}]]
}
set pin_order [lsort -integer -index 1 $pin_order]
set count [llength $places]
set strips {}
for {set strip 0} {$strip < $scan_chains} {incr strip} {
  set first [expr {$strip * $count / $scan_chains}]
  set last [expr {($strip + 1) * $count / $scan_chains - 1}]
  dict set strips [lindex $pin_order $strip 0] [lrange $places $first $last]
}

# Order each strip
# With scan_out on the input edge a chain runs in along one half of its strip
# and back along the other; otherwise it runs straight across the block.
proc chain_order {strip same_edge} {
  if {!$same_edge} {
    return [lsort -integer -index 1 $strip]
  }
  set half [expr {[llength $strip] / 2}]
  set inward [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]]
  set outward [lsort -integer -decreasing -index 1 [lrange $strip $half end]]
  return [concat $inward $outward]
}

# Join a pin to a net
proc output_net {inst pin name} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Take a dead tie-off tree away
# The scan outputs leave synthesis tied low. Once a port is moved to its
# chain, any cell that drives nothing any more is removed, back to the tie cell.
proc remove_dead_drivers {net} {
  set work [list $net]
  while {[llength $work] > 0} {
    set work [lassign $work net]
    if {[llength [$net getBTerms]] > 0} {
      continue
    }
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } elseif {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      }
    }
    if {$loads > 0} {
      continue
    }
    foreach driver $drivers {
      set busy 0
      foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
          set busy 1
        }
      }
      if {$busy} {
        continue
      }
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend work [$iterm getNet]
        }
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
  }
}

# Give a scan output its own driver
# The last flop of a chain may also drive a functional port or logic. A buffer
# beside it drives the scan output alone, so that no functional output shares
# its net with a scan output and the timing views keep their arcs apart. The
# buffer is kept out of repair, which would otherwise take it out again.
proc scan_out_driver {cell chain flop chain_net} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "scan output buffer $cell is not in the libraries"
  }
  set buffer [odb::dbInst_create $block $master scan_out_buffer_$chain]
  set box [$flop getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $chain_net
  set net [odb::dbNet_create $block scan_out_$chain]
  [$buffer findITerm Y] connect $net
  $buffer setDoNotTouch 1
  return $net
}

# Stitch the chains
# Chain i runs from scan_in[i] through its strip to scan_out[i]. Each SI takes
# the QN net of the flop before it, so the data inverts at every flop.
dict for {chain strip} $strips {
  set order [chain_order $strip [expr {$in_edge eq $out_edge}]]
  set previous [[lindex $scan_in $chain] getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block scan_in_$chain]
    [lindex $scan_in $chain] connect $previous
  }
  set index 0
  foreach place $order {
    set flop [lindex $place 0]
    [$flop findITerm SI] connect $previous
    set previous [output_net $flop QN scan_${chain}_$index]
    incr index
  }
  set port [lindex $scan_out $chain]
  set tied [$port getNet]
  $port disconnect
  $port connect [scan_out_driver $scan_out_buffer $chain [lindex $order end 0] $previous]
  if {$tied ne "NULL"} {
    remove_dead_drivers $tied
  }
  puts "Scan chain $chain: [llength $order] flops"
}
