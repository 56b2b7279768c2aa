# One spare input left open

read_db $::env(DATABASE)
set block [ord::get_db_block]
lassign [split $::env(SPARE_PIN) /] cell pin

# Find the pin
set inst [$block findInst $cell]
if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL" || [[$inst findITerm $pin] getNet] eq "NULL"} {
  puts "No tied pin $::env(SPARE_PIN) in $::env(DATABASE)"
  exit 1
}
set iterm [$inst findITerm $pin]
puts "Disconnecting $::env(SPARE_PIN) from [[$iterm getNet] getName]"

# Cut it from its tie net
# The do-not-touch flags are lifted for the edit and set again, so that the
# open pin is the only fault. The tie net's wires still reach the pin, which
# the check does not read.
set net [$iterm getNet]
$inst setDoNotTouch 0
$net setDoNotTouch 0
$iterm disconnect
$inst setDoNotTouch 1
$net setDoNotTouch 1

write_db $::env(DATABASE_OUT)
puts "Wrote $::env(DATABASE_OUT) with $::env(SPARE_PIN) open"
