# Receiver sign-off configuration
include = "signoff/pucch_rx.limits.toml"
design = "design.json"

[vars]
slice = "build/pucch_slice"

[files]
synth = "build/pucch_rx/1_synth.v"
def = "build/pucch_rx/6_final.def"
gds = "build/pucch_rx/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pucch_rx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pucch_rx_shift.sdc"]

# Reset and scan ports beside the tones and decisions
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.380]

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.380]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.380]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.420]

# Test access in scan shift
[[timing.port]]
name = "tone_*"
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "dec_*"
modes = ["shift"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 3.0]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "pucch_slice"
lef = "$slice/pucch_slice.lef"
gds = "$slice/6_final.gds"
lib = { slow = "$slice/pucch_slice_slow.lib", typical = "$slice/pucch_slice_typical.lib", fast = "$slice/pucch_slice_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement; the RTL ties scan_out low"

# Registers at the slice boundary clocked apart on purpose, so that the
# boundary holds at the fast corner
[[timing.offset]]
name = ["u_spine.u_fanout.slice_*", "u_spine.u_sum.capture_*"]
reason = "the tone launch registers are clocked after the slices' capture registers and the metric capture registers before the slices' launch registers, so that the slice boundary holds at the fast corner"

# Spine scan input tied low
[[fault]]
name = "top_scan_input_low"
build = "make fault-scan-top FAULT_OUT=build/pucch_rx/6_final.odb"
command = "make check-scan CHECK_THREADS=1"
says = "SCAN SHIFT FAIL"
needs = ["build/pucch_slice/6_final.odb", "build/pucch_rx/6_final.odb", "build/pucch_slice/6_final_rcx.spef", "build/pucch_rx/6_final_rcx.spef"]

# Status queue count left out of reset
[[fault]]
name = "top_reset_x_status_count"
patch = "tests/faults/reset_x_status_count.patch"
command = "make check-reset-x CHECK_THREADS=1"
says = "RESET X FAIL: receiver"
needs = ["build/pucch_slice/1_synth.v", "build/pucch_rx/1_synth.v"]

# Functional clock cut to 800 ps
[[fault]]
name = "top_short_clock"
build = "sed -i 's/-period 941 /-period 800 /' constraints/pucch_rx_func.sdc && grep -q -- '-period 800 ' constraints/pucch_rx_func.sdc"
command = "make check-flat-timing CHECK_THREADS=1 CHECK_SOURCE=layout"
says = "FLAT TIMING FAIL: func slow"
needs = ["build/pucch_slice/6_final.odb", "build/pucch_rx/6_final.odb", "build/pucch_slice/6_final_rcx.spef", "build/pucch_rx/6_final_rcx.spef"]

# Delay buffers ahead of the u_slice0 clock pin
[[fault]]
name = "top_slow_slice_clock"
build = "make fault-clock-top FAULT_OUT=build/pucch_rx/6_final.odb"
command = "make check-clock-skew CHECK_THREADS=1 CHECK_SOURCE=layout"
says = "CLOCK SKEW FAIL: SS"
needs = ["build/pucch_slice/6_final.odb", "build/pucch_rx/6_final.odb", "build/pucch_slice/6_final_rcx.spef", "build/pucch_rx/6_final_rcx.spef"]

# Slice budgets of release 1.0, which left the spine 150 ps beyond the
# metric pins
[[fault]]
name = "top_old_slice_budget"
build = "sed -E -i -e 's/(-max) [0-9.]+ (\\$tones)/\\1 150 \\2/' -e 's/(-max) [0-9.]+ (\\$metrics)/\\1 150 \\2/' -e 's/(-min) -?[0-9.]+ (\\$metrics)/\\1 0 \\2/' constraints/pucch_slice_views.sdc && grep -q -- '-max 150 [$]metrics' constraints/pucch_slice_views.sdc"
command = "make check-boundary CHECK_THREADS=1 CHECK_SOURCE=layout"
says = "BOUNDARY BUDGET FAIL: slow"
needs = ["build/pucch_slice/6_final.odb", "build/pucch_rx/6_final.odb", "build/pucch_slice/6_final_rcx.spef", "build/pucch_rx/6_final_rcx.spef"]

# The two mutants that the sign-off bench cannot reach, against the
# slice-fault check
[[fault]]
name = "top_mutant_egress_tail"
patch = "tests/faults/mutant_egress_tail.patch"
command = "make check-slice-fault"
says = "check-slice-fault: FAIL, the forced run failed"

[[fault]]
name = "top_mutant_sum_mismatch"
patch = "tests/faults/mutant_sum_mismatch.patch"
command = "make check-slice-fault"
says = "check-slice-fault: FAIL, the forced run failed"

# Outline of release 1.2: 197.208 x 458.460 um, the spine band 73.98 um high
# at 50 % utilization of the smaller spine (the specification, Floorplan)
[[goal]]
figure = "die_area_um2"
max = 90420
