# Via resistances for extraction
# The technology LEF gives the cut layers no resistance, so each takes the
# platform's figure, which is in kilohms. via_resistances holds each cut
# layer's value from before, so that a session that writes its database can
# put them back.

set via_resistances {}
set rc_file [open $platform_dir/setRC.tcl]
foreach line [split [read $rc_file] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
    set cut [[ord::get_db_tech] findLayer $layer]
    dict set via_resistances $layer [$cut getResistance]
    $cut setResistance [expr {$kilohms * 1000.0}]
  }
}
close $rc_file
if {[dict size $via_resistances] == 0} {
  error "no via resistance in $platform_dir/setRC.tcl"
}
puts "Resistance of [dict size $via_resistances] via layers from $platform_dir/setRC.tcl"

proc restore_via_resistances {} {
  dict for {layer resistance} $::via_resistances {
    [[ord::get_db_tech] findLayer $layer] setResistance $resistance
  }
}
