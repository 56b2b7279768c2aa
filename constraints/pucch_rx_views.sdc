# Receiver constraints without port drivers

# Clock
create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The metric queue SRAMs have a typical view only, so their delays vary by 10 %.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Neighbours on the chip
# The timing views leave out the port drivers of the functional constraints,
# because the model would count the clock driver into every arc. Every other
# line must match those constraints.
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# Budgets from the mean register clock
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Tones and reset from the fronthaul extraction block
set west [get_ports {tone_* rst_n}]
set_input_delay {*}$outside -max 380 $west
set_input_delay {*}$outside -min 0 $west

# Decisions to the L1 control processor
set east [get_ports dec_*]
set_output_delay {*}$outside -max 420 $east
set_output_delay {*}$outside -min 0 $east

# Scan ports
# scan_en stays free in this mode, so that shift paths are timed and repaired
# with the functional ones.
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max 380 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set scan_outputs [get_ports scan_out*]
set_output_delay {*}$outside -max 420 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
