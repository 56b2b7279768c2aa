# Delay buffers ahead of one slice clock pin

source [file join [file dirname [info script]] layout_edit.tcl]

# Find the buffer that drives the slice clock pin
set slice $::env(FAULT_SLICE)
set count $::env(FAULT_BUFFERS)
set cell $::env(FAULT_CELL)
set inst [$block findInst $slice]
if {$inst eq "NULL"} {
  puts "No instance $slice in $::env(DATABASE)"
  exit 1
}
set pin_net [[$inst findITerm clk] getNet]
set driver NULL
foreach iterm [$pin_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set driver [$iterm getInst]
  }
}
if {$driver eq "NULL"} {
  puts "No buffer drives $slice/clk"
  exit 1
}
lassign [$driver getLocation] x y
set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
puts "Clock pin of $slice driven by [$driver getName] at $location"

# Chain the buffers in front of the pin
# The top tree marks the pin's net dont_touch, so the mark is lifted first.
unset_dont_touch [get_nets [$pin_net getName]]
for {set index 0} {$index < $count} {incr index} {
  set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $slice/clk] \
    -location $location -buffer_name clock_fault -net_name clock_fault]
  puts "Inserted [get_full_name $buffer]"
}

finish_edit
puts "Wrote $::env(DATABASE_OUT) with $count $cell ahead of $slice/clk"
