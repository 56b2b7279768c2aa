# Slice constraints without port drivers

# Clock
create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The tap store SRAMs have a typical view only, so their delays vary by 10 %.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Spine loads
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# Budgets from the mean register clock
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Tones and reset from the spine fan-out registers
# The spine's share of a tone path is its fan-out register's clock offset,
# clock-to-output, inverter and wire, which need up to about 150 ps at SS. The
# slice's input registers need about 135 ps of the cycle. The rest is split
# about evenly, so the tones may arrive up to 460 ps after the mean register
# clock. Hold at FF is split the same way: the tones hold 26 ps, of which the
# slice needs about 15 ps. The specification's Clocking section derives both.
set tones [get_ports {tone_* rst_n}]
set_input_delay {*}$outside -max 460 $tones
set_input_delay {*}$outside -min 26 $tones

# Partial metrics to the spine capture registers
# The slice's output registers need about 170 ps of the cycle at SS, and the
# spine's wire, repair buffers, capture setup and the capture registers' early
# clock about 230 ps. The rest is split about evenly, so the spine is left
# 480 ps. The outputs hold 10 ps past the mean register clock, about half of
# what the slice's registers give at FF.
set metrics [get_ports pm_*]
set_output_delay {*}$outside -max 480 $metrics
set_output_delay {*}$outside -min -10 $metrics

# Scan ports, wired to the top-level ports
# scan_en stays free in this mode, so that shift paths are timed and repaired
# with the functional ones.
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max 530 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set scan_outputs [get_ports scan_out*]
set_output_delay {*}$outside -max 570 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
