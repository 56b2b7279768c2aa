# Tool command lines

SYNTH_EXE ?= gatesyn
PNR_EXE ?= laypnr
SIM_EXE ?= poppy
EQUIV_EXE ?= eqcheck

# Synthesis
# tools/synth.tcl reads its settings from the environment that the Makefile gives it.
SYNTHESIZE = $(SYNTH_EXE) tools/synth.tcl

# Layout stage: $(call run_layout,SCRIPT,LOG)
# tools/stage.tcl names the end checks from STAGE_CHECKS, then sources the
# stage script. A constraint that matches nothing stops the run. LPN-0082 and
# LPN-0085 only say that wire values come from the LEF before the stage script
# reads the platform's own.
PNR_ALLOW := LPN-0082,LPN-0085
run_layout = STAGE_SCRIPT=$(1) $(PNR_EXE) -exit -no_splash -threads $(THREADS) \
  --run-record $(2).json --no-guess --allow $(PNR_ALLOW) -log $(2).log tools/stage.tcl

# Netlist of a placed level for the equivalence check
# $(call export_netlist,DATABASE,NETLIST,LOG)
export_netlist = DATABASE=$(1) NETLIST_OUT=$(2) $(PNR_EXE) -exit -no_splash \
  -log $(3) tools/equiv_netlist.tcl

# Simulation of one bench run: $(call simulate,FILE_LIST,TOP,PLUSARGS,LOG)
simulate = $(SIM_EXE) sim -f $(1) --top $(2) --threads 1 $(3) > $(4) 2>&1

# The same with the simulator's build threads capped. Uncapped, one bench run
# compiled on about five cores. A capped run takes BUILD_THREADS threads and
# one more that simulates.
# $(call simulate_capped,FILE_LIST,TOP,PLUSARGS,LOG,BUILD_THREADS)
simulate_capped = $(SIM_EXE) sim -f $(1) --top $(2) --threads 1 --build-threads $(5) $(3) > $(4) 2>&1

# Equivalence of a netlist to the RTL
# tools/equiv.sh writes the reference and the job, then runs the checker.
PROVE = tools/equiv.sh

# Versions, for the README and the run records
TOOL_VERSIONS = for tool in $(SYNTH_EXE) $(PNR_EXE) $(SIM_EXE) $(EQUIV_EXE); do \
  printf '%s: ' $$tool; $$tool --version 2>&1 | head -1; done

# Back-end layout stage: $(call run_backend,SCRIPT,LOG)
# The stages from the clock tree on load the slow and fast corners in one
# session. The SRAM views serve both corners, so their second read is expected
# (STA-1140), and the end checks time the first corner (STA-1556). The router
# names the density rules of the technology LEF, which no layout step checks
# (DRT-9890).
PNR_BACKEND_ALLOW := $(PNR_ALLOW),STA-1140,STA-1556,DRT-9890
run_backend = STAGE_SCRIPT=$(1) $(PNR_EXE) -exit -no_splash -threads $(THREADS) \
  --run-record $(2).json --no-guess --allow $(PNR_BACKEND_ALLOW) -log $(2).log tools/stage.tcl

# Synthesis with every unit kept, for the cell count of each unit
UNIT_SIZES = $(SYNTH_EXE) tools/unit_sizes.tcl

# The same with named modules kept whole, for register-free modules that
# otherwise vanish into their parents
UNIT_SIZES_KEPT = $(SYNTH_EXE) tools/unit_sizes_kept.tcl
