# Slice layout settings

# Floorplan
set CORE_UTILIZATION 53
set CORE_ASPECT_RATIO 2
# bottom top left right, in microns; multiples of the row and M4 track grid
set CORE_MARGIN {2.16 2.16 1.08 1.08}
set PLACE_SITE asap7sc7p5t
# least logic band between the SRAM stack and the pin edge
set pin_band_min 10.8
set MACRO_ROWS_HALO_X 1.08
set MACRO_ROWS_HALO_Y 1.08
set pin_edge top
set IO_PLACER_H M4
set IO_PLACER_V M5
set hold_buffers_per_input 2

# Taps
set TAP_CELL_NAME TAPCELL_ASAP7_75t_R
set tap_distance 25

# Power grid
set rail_width 0.018
set strap_layer M5
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4

# Placement
set PLACE_DENSITY 0.62
set slvt_share_max 25
# pitch of the spare cluster grid, in microns
set spare_pitch 22.0

# Ports
set port_buffer BUFx2_ASAP7_75t_L

# Clock tree
# SLVT buffers take about 45 ps off the insertion of an LVT tree, which
# misses the level's 230 ps.
set cts_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set cts_root_buffer BUFx24_ASAP7_75t_SL
set cts_wire_layer M5
set cts_max_skew 20
# branch offset from the mean register clock that the tree script evens out,
# in ps, the buffer that delays an early branch and the sizes that a leaf
# buffer or a clock gate may take
set branch_tolerance 4
set branch_delay_buffer BUFx2_ASAP7_75t_SL
set branch_buffer_sizes {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL
  BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set branch_gate_sizes {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L}
set trunk_layers {M4 M5}
set sram_clock_pin clk
set sram_clock_buffers {BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL}
set sram_clock_tries 8
set sram_pin_buffer BUFx6f_ASAP7_75t_SL
# distance between the SRAM's pin edge, its pin buffer, gate and feed buffer, in um
set sram_gate_step 1.5
# window of the SRAM clock lead against the mean register clock, in ps
set sram_clock_lead {2 20}
# threshold voltages that the routed slice's ECO tries on each SRAM's feed
# and pin buffer
set sram_branch_flavours {SL L}

# Repair after the tree
set setup_margin 10
set hold_margin 10

# Routing
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M5
set MIN_CLK_ROUTING_LAYER M4
set route_layer_adjustment 0.25
# the kit has no diode cell, and its technology LEF no antenna rules
set antenna_diode ""
set antenna_margin 30

# Finish
# a pair for each threshold voltage, since a filler takes the implant of the
# cells beside it
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}

# Scan
set scan_chains 8
set scan_enable_fanout 32
set scan_out_buffer BUFx2_ASAP7_75t_L
