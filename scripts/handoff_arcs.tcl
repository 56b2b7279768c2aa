# Port arcs of a routed level

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/libraries.tcl
set build_dir $::env(BUILD_DIR)

# Load the level at one corner
read_db $build_dir/6_final.odb
foreach lib $lib_files {
  read_liberty $lib
}
source $platform_dir/setRC.tcl
read_spef $::env(ARC_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# Read one path report
# Gives the launch edge, the port's arrival and edge, the data arrival, the
# capture edge, the clock arrival at the capture pin, the check value and the
# cells on the path.
proc read_path {text port} {
  set path [dict create port_time "" port_edge "" check 0.0 cells {}]
  set section launch
  foreach line [split $text \n] {
    if {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+clock \S+ \((rise|fall) edge\)} $line -> delay time]} {
      dict set path ${section}_edge $time
    } elseif {$section eq "launch" && [regexp {^\s*([-0-9.]+)\s+data arrival time} $line -> time]} {
      dict set path arrival $time
      set section capture
    } elseif {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+library (setup|hold) time} $line -> delay time]} {
      dict set path check $delay
    } elseif {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+) ([v^]) (\S+) \((\S+)\)} $line -> delay time edge pin cell]} {
      if {$pin eq $port} {
        dict set path port_time $time
        dict set path port_edge [expr {$edge eq "^" ? "rise" : "fall"}]
      }
      if {$section eq "capture"} {
        dict set path clock_pin $time
      }
      if {$cell ni {in out}} {
        dict set path cells [lsort -unique [concat [dict get $path cells] $cell]]
      }
    }
  }
  return $path
}

# Find the arcs that the timing view stands for
# An input's setup is its data delay less the capture clock and plus the
# register's setup time, its hold the reverse. An output's delay is its
# arrival after the clock edge at the port.
set out [open $::env(ARCS_OUT) w]
puts $out [join {level corner port arc edge value endpoint cells} \t]
proc port_names {patterns} {
  lmap port [get_ports $patterns] {get_full_name $port}
}
foreach port [port_names $::env(ARC_INPUTS)] {
  foreach {delay arc} {max setup min hold} {
    tee -quiet -variable text [list report_checks -from [get_ports $port] -path_delay $delay \
      -format full_clock_expanded -digits 3]
    set path [read_path $text $port]
    if {[dict get $path port_time] eq ""} {
      error "no $arc path from $port"
    }
    set data [expr {[dict get $path arrival] - [dict get $path port_time]}]
    set clock [expr {[dict get $path clock_pin] - [dict get $path capture_edge]}]
    set value [expr {$arc eq "setup" ? $data - $clock - [dict get $path check] \
      : $clock - $data + [dict get $path check]}]
    regexp -line {^Endpoint: (\S+)} $text -> endpoint
    puts $out [join [list $design $corner $port $arc [dict get $path port_edge] [format %.3f $value] $endpoint \
      [join [dict get $path cells] ,]] \t]
    puts [format "%s %s %s %s: %.3f ps to %s" $design $corner $port $arc $value $endpoint]
  }
}
foreach port [port_names $::env(ARC_OUTPUTS)] {
  foreach delay {max min} {
    tee -quiet -variable text [list report_checks -to [get_ports $port] -path_delay $delay \
      -format full_clock_expanded -digits 3]
    set path [read_path $text $port]
    if {[dict get $path port_time] eq ""} {
      error "no $delay path to $port"
    }
    set value [expr {[dict get $path arrival] - [dict get $path launch_edge]}]
    regexp -line {^Startpoint: (\S+)} $text -> startpoint
    puts $out [join [list $design $corner $port $delay [dict get $path port_edge] [format %.3f $value] $startpoint \
      [join [dict get $path cells] ,]] \t]
    puts [format "%s %s %s %s: %.3f ps from %s" $design $corner $port $delay $value $startpoint]
  }
}

# Find the shortest period that the level meets
# The view gives it as the period less the worst setup slack between
# registers, which leaves out ports, clock gates and macros.
set end [lindex [find_timing_paths -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -path_delay max -group_path_count 1 -sort_by_slack] 0]
set value [expr {[get_property [get_clocks clk] period] - [get_property $end slack]}]
tee -quiet -variable text [list report_checks -from [get_property $end startpoint] -to [get_property $end endpoint] \
  -path_delay max -format full_clock_expanded -digits 3]
set path [read_path $text ""]
set endpoint [get_full_name [get_property $end endpoint]]
puts $out [join [list $design $corner clk period rise [format %.3f $value] $endpoint [join [dict get $path cells] ,]] \t]
puts [format "%s %s minimum period: %.3f ps, worst path to %s" $design $corner $value $endpoint]
close $out

# Count the port paths through SRAMs
# Their views are typical only, so any such arc would carry typical SRAM
# timing into the slow and fast views.
set srams [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
set into [find_timing_paths -from [all_inputs] -to [get_pins -of_objects $srams -filter "direction == input"] \
  -path_delay max -group_path_count 100000 -endpoint_path_count 1]
set out_of [find_timing_paths -through [get_pins -of_objects $srams -filter "direction == output"] \
  -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1]
puts "Port paths through SRAMs: [llength $into] SRAM pins reached from inputs, [llength $out_of] outputs reached\
  from [llength $srams] SRAMs"
