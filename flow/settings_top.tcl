# Top layout settings

# Floorplan
set PLACE_SITE asap7sc7p5t
# x y, in microns; multiples of the site, M1 track and row grid
set CORE_MARGIN {0.216 0.54}
set slice_orientations {u_slice0 R0 u_slice1 MX u_slice2 MY u_slice3 R180}
set channel_target 5.0
set channel_max 10.0
set band_min 50.0
# rows kept between a band SRAM and the slices above and below it
set band_clearance 6.0
# share of the band that the spine's cells and SRAMs fill at the floorplan
set band_utilization 50
# The SRAM pair starts this far east of the die centre, where metric_sum sits,
# and no nearer, because the clock buffers at the centre need their rows. At
# 10 um ml_search was split around the SRAMs, and its own wires overflowed
# the rows below them.
set sram_offset 4.0
# room between the SRAMs for the queue logic at the east SRAM's pin edge
set sram_gap 20.0
set MACRO_ROWS_HALO_X 1.08
set MACRO_ROWS_HALO_Y 1.08
set IO_PLACER_H M4
set IO_PLACER_V M5
set hold_buffers_per_input 2

# Taps
# Row pieces under 14 um, such as those in the channel, are dropped because
# tapcell leaves them without taps.
set TAP_CELL_NAME TAPCELL_ASAP7_75t_R
set tap_distance 25
set row_min_width 14

# Power grid
set rail_width 0.018
set band_strap {M5 0.12 0.072 5.4}
set slice_strap {M6 0.288 0.096 5.4}
set mesh_straps {M7 0.544 0.096 10.8 M8 1.6 1.0 10.8 M9 1.6 1.0 10.8}
# straps over each slice, in place of the core straps
set slice_mesh {M6 0.544 0.096 2.7 M7 0.544 0.096 5.4}
set via_pitch_m6_m7 0.078
set via_pitch_m8_m9 0.114

# Placement
set PLACE_DENSITY 0.60
# strip of the band that holds a slice's last fan-out stage, in microns: its
# depth from the slice's edge and its reach beyond the outer input pins
set fanout_strip 6.0
set fanout_margin 2.0
set slvt_share_max 25
# pitch of the spare cluster grid, in microns
set spare_pitch 22.0

# Port buffers
set port_buffer BUFx4_ASAP7_75t_L
# distance of a port buffer from the die edge, in microns
set port_buffer_inset 1.0

# Clock tree
# Estimates take clock wires at M5 values, between the leaf wires below and
# the trunk above.
set clock_estimate_layer M5
# The trunk rule names every layer, because layers left out of a rule get no
# value at all. M6 and M7 allow no wire of twice their width, so the trunk
# takes their next width, 0.16 um, at twice their spacing.
set trunk_width {M1:M5 *1 M6:M7 0.16 M8:Pad *1}
set trunk_spacing {M1:M5 *1 M6:M7 *2 M8:Pad *1}
set trunk_buffer BUFx16f_ASAP7_75t_L
set trunk_step 100.0
# room between the clock port and the first trunk buffer, in microns
set port_gap 1.0
set h_buffer BUFx24_ASAP7_75t_L
set slice_pin_buffer BUFx24_ASAP7_75t_L
# distance of each slice pin buffer from the band edge, in microns
set pin_buffer_inset 1.5
# The spine's tree below its root is SLVT like the slices' trees, so that both
# scale alike from FF to SS. With LVT the spine came 23 ps later against the
# slices at SS than at FF.
set tree_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set tree_root_buffer BUFx12f_ASAP7_75t_SL
set tree_max_skew 5
set tree_cluster_size 16
# gates and leaves further than this from the spine mean are evened out, in
# ps, and the sizes that a leaf buffer, a gated root or a clock gate may take
set branch_tolerance 4
set branch_buffer_sizes {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL
  BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set branch_gate_sizes {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L}
# Delay buffers are SLVT too, because each delayed root and padded branch
# stands beside part of a slice's tree and must scale with it.
set delay_buffer BUFx2_ASAP7_75t_SL
# sizes of the spine's delay chain. What the chain adds must slow down about
# 1.4 times from FF to SS, like the slices' path that it stands for, but the
# chain of BUFx2 of release 1.3 slowed 1.67 times. A lightly loaded BUFx24
# slows 1.48 times, and the chain mixes the sizes to meet both corners.
set spine_delay_buffers {BUFx2_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
# sizes that a delayed root may take to trim its delay
set trim_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
  BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
  BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
# The spine's registers are aimed this much ahead of the slices at each
# corner, in ps. The tree takes the slices' registers at the view's longest
# clock tree path, which comes 10.9 ps after their mean at SS and 6.6 ps at
# FF, and routing made the spine's mean 5.0 and 3.2 ps later than its
# estimate in release 1.4. With release 1.4's aims of 13 and 8.5 ps the smaller
# spine of release 1.5 lay at -14.9 to +3.6 ps (SS) and -15.1 to +3.3 ps (FF)
# from the slices' mean, and aims of 7.5 and 2.5 ps put it at -4.8 to +14.3
# and -9.1 to +10.2 ps. These aims lie between, by the slope of those two runs.
set spine_lead {slow 10 fast 3}
# the metric capture registers are clocked this much ahead of the slices, in ps,
# inside the window that the slice's port budgets leave at both corners. The
# slice of release 1.4 gives its metric outputs 27.7 ps of common-path credit
# at SS (15.8 ps in release 1.3), which the boundary's metric hold charges to
# the spine, so the capture registers come 12 ps earlier than the 40 ps of
# release 1.3.
set early_offset 52
# the tone launch registers are clocked this much after the slices, in ps,
# by one of these buffers on their leaf nets
set late_offset 20
set late_buffers {BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
  BUFx12f_ASAP7_75t_SL}
# SRAM clock pins come about this much ahead of the spine registers, in ps,
# within the allowed 0 to 20 ps at both corners.
set sram_lead 6
set sram_buffer BUFx4_ASAP7_75t_L
# buffer between each SRAM's clock gate and its 25 fF clock pin; a BUFx4 there
# gave 42.5 ps of slew at TT against the 60 ps limit
set sram_pin_buffer BUFx8_ASAP7_75t_L
# distance of each SRAM clock buffer above its SRAM, past the row halo, in microns
set sram_buffer_gap 1.5

# Repair after the tree and at global routing, in ps
set setup_margin 10
set hold_margin 10

# Routing
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M7
set MIN_CLK_ROUTING_LAYER M6
set route_layer_adjustment 0.25
# the kit has no diode cell, and its technology LEF no antenna rules
set antenna_diode ""
set antenna_margin 30

# Finish
# Fill takes the flavour of the cells beside it, so every flavour is offered.
set fill_cells {}
foreach flavour {L SL R} {
  lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}

# Scan
set scan_chains 8
set scan_enable_fanout 32
set scan_out_buffer BUFx2_ASAP7_75t_L
