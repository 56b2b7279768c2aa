# Slice sign-off configuration
include = "signoff/pucch_slice.limits.toml"
design = "designs/pucch_slice.json"

[files]
synth = "build/pucch_slice/1_synth.v"
def = "build/pucch_slice/6_final.def"
gds = "build/pucch_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pucch_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pucch_slice_shift.sdc"]

# Port budgets between the slice and the spine registers on either side
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "tone_*"
input_ns = [0.030, 0.150]

[[timing.port]]
name = "rst_n"
input_ns = [0.030, 0.150]

[[timing.port]]
name = "pm_*"
output_ns = [0.0, 0.150]

# Scan ports, wired to the top-level ports
[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.530]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.530]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.570]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 3.150]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 3.150]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

# The spine's SRAM, needed by the top-level bench around the slice
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement; the RTL ties scan_out low"

# The RTL check's register pairing finds no partner in the synthesized slice
# for these registers of the metric accumulator, which its report names: the
# valid, first, last and reset line registers, the held first taps and the
# lag-1 cross-term chain. Only these are listed, so the rest of both units is
# paired. The equivalence check proves the synthesized slice equal to the RTL
# with registers free.
[[retimed]]
registers = [
  "u_metric.align_last*", "u_metric.align_rst_n*", "u_metric.align_send*", "u_metric.align_valid*",
  "u_metric.line_first*", "u_metric.line_rst_n*", "u_metric.line_valid*",
  "u_metric.energy_first", "u_metric.energy_rst_n", "u_metric.energy_valid",
  "u_metric.g_held*", "u_metric.g_cross[1].cross_chain*",
]
reason = "synthesis names these registers of the metric accumulator (line control registers, held first taps, lag-1 cross-term chain) so that the RTL check finds no partner for them; the equivalence check proves the synthesized slice equal to the RTL without pairing them"

# Scan input tied low
[[fault]]
name = "slice_scan_input_low"
build = "make fault-scan-slice FAULT_OUT=build/pucch_slice/6_final.odb"
command = "make check-scan CHECK_THREADS=1"
says = "SCAN SHIFT FAIL"
needs = ["build/pucch_slice/6_final.odb", "build/pucch_rx/6_final.odb", "build/pucch_slice/6_final_rcx.spef", "build/pucch_rx/6_final_rcx.spef"]

# Square slice outline
# The targets are judged without the static drop, since a whole run empties
# the sign-off reports that give it.
[[fault]]
name = "slice_square_outline"
build = "make fault-square-slice FAULT_OUT=build/pucch_slice/6_final.odb"
command = "make check-targets-layout CHECK_THREADS=1"
says = "design targets: slice_outline: FAIL"
needs = ["build/pucch_slice/6_final.odb", "build/pucch_rx/6_final.odb", "build/pucch_slice/6_final_rcx.spef", "build/pucch_rx/6_final_rcx.spef"]

# Unstitched slice in place of the placed one
[[fault]]
name = "slice_unstitched"
build = "cp build/pucch_slice/2_floorplan.odb build/pucch_slice/3_place.odb"
command = "make check-floorplan-slice-built CHECK_THREADS=1"
says = "FAIL chains:"
needs = ["build/pucch_slice/2_floorplan.odb", "build/pucch_slice/3_place.odb"]
