# Slice constraints, scan shift

# Clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Shift
# scan_en is held high, so every flop loads its scan input and every clock
# gate is open.
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The tap store SRAMs have a typical view only, so their delays vary by 10 %.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Spine drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# Budgets from the mean register clock
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Tones and reset from the spine fan-out registers
set tones [get_ports {tone_* rst_n}]
set_input_delay {*}$outside -max 460 $tones
set_input_delay {*}$outside -min 26 $tones

# Partial metrics to the spine capture registers
set metrics [get_ports pm_*]
set_output_delay {*}$outside -max 480 $metrics
set_output_delay {*}$outside -min -10 $metrics

# Scan chains, wired to the top-level ports
set_input_delay {*}$outside -max 3150 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 3150 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
