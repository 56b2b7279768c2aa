# Own checks

# The checks read what the flow has built and build nothing themselves, so
# run them after the stages that they judge.
CHECK_DIR = $(BUILD)/checks
CHECK_THREADS = 4
CHECK_TARGETS := check-scan check-scan-fault check-reset-x check-reset-x-fault check-flat-timing \
  check-flat-timing-fault check-clock-skew check-clock-skew-fault check-boundary check-boundary-fault \
  check-targets check-targets-fault check-floorplan-fault check-floorplan-top
$(CHECK_TARGETS) check-all: THREADS = $(CHECK_THREADS)

# Layouts that the checks read
# Each level's newest database among these stages. With CHECK_SOURCE set to
# signoff, timing reads the netlists and parasitics of the last sign-off runs.
CHECK_STAGES ?= 6_final 5_2_route 5_1_grt 4_cts 3_place
CHECK_SOURCE ?= layout
check_database = $(BUILD)/$(1)/$(or $(firstword $(foreach stage,$(CHECK_STAGES), \
  $(if $(wildcard $(BUILD)/$(1)/$(stage).odb),$(stage)))),none).odb

# Netlist and parasitics of a level's newest layout: $(call check_export,LEVEL)
check_export = echo "check: exporting $(1) from $(call check_database,$(1))"; \
  mkdir -p $(CHECK_DIR)/layout; \
  if [[ ! -f $(call check_database,$(1)) ]]; then echo "check: no layout of $(1) among $(CHECK_STAGES)"; exit 1; fi; \
  $(call level_env,$(1)) STAGE_CHECKS= DATABASE=$(call check_database,$(1)) NETLIST_OUT=$(CHECK_DIR)/layout/$(1).v \
    SPEF_OUT=$(CHECK_DIR)/layout/$(1).spef \
    $(if $(filter %/6_final.odb,$(call check_database,$(1))),SPEF_IN=$(BUILD)/$(1)/6_final_rcx.spef) \
    $(call run_layout,scripts/export_level.tcl,$(CHECK_DIR)/layout/export_$(1)) > /dev/null \
    || { tail -5 $(CHECK_DIR)/layout/export_$(1).log; exit 1; }

# Simulation of one check run: $(call check_sim,NAME,FILES,TOP,PLUSARGS,VERDICT)
# The run passes when the simulator ends without error and its log holds the
# verdict's PASS line.
check_sim = echo "$(1): running $(3)"; mkdir -p $(CHECK_DIR)/sim; \
  printf '%s\n' $(abspath $(2)) > $(CHECK_DIR)/sim/$(1).f; \
  if $(call simulate,$(CHECK_DIR)/sim/$(1).f,$(3),$(4),$(CHECK_DIR)/sim/$(1).log) \
     && grep -q "^$(5) PASS" $(CHECK_DIR)/sim/$(1).log; then \
    grep -iE "^$(5)" $(CHECK_DIR)/sim/$(1).log; passed=$$((passed + 1)); \
  else \
    grep -iE "^($(5)|error)" $(CHECK_DIR)/sim/$(1).log || tail -5 $(CHECK_DIR)/sim/$(1).log; \
    failed=$$((failed + 1)); \
  fi

# Kit cell models for the netlists
check_cells = PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/cell_models.py --out $(CHECK_DIR)/cells.v

# Registers of a netlist
# A spare flop has its clock on a spare tie-off net and is on no chain, so it
# is counted apart. A spare that a metal-only change puts to use has a clock
# and counts as a register, whatever its name.
count_flops = $$(grep -E '^ (SDF|DFF|ASYNC_DFF)[A-Za-z0-9]*_ASAP7' $(1) | grep -vcE '\.CLK\(spare_c[0-9]+_low_[0-9]+\)' || true)
count_spare_flops = $$(grep -E '^ (SDF|DFF|ASYNC_DFF)[A-Za-z0-9]*_ASAP7' $(1) | grep -cE '\.CLK\(spare_c[0-9]+_low_[0-9]+\)' || true)

.PHONY: $(CHECK_TARGETS) check-all

# Scan shift through every chain of the newest layouts
# The top runs with the slice netlist in each slice.
scan_files_slice = $(CHECK_DIR)/cells.v sim/fakeram_256x128.sv $(CHECK_DIR)/layout/$(SLICE).v tb/scan_shift_tb.sv
scan_files_top = $(CHECK_DIR)/cells.v sim/fakeram_256x128.sv sim/fakeram_256x64.sv $(CHECK_DIR)/layout/$(SLICE).v \
  $(CHECK_DIR)/layout/$(TOP).v tb/scan_shift_tb.sv

check-scan:
	@$(call check_export,$(SLICE))
	@$(call check_export,$(TOP))
	@$(check_cells)
	@passed=0; failed=0; \
	slice_flops=$(call count_flops,$(CHECK_DIR)/layout/$(SLICE).v); \
	top_flops=$$(( $(call count_flops,$(CHECK_DIR)/layout/$(TOP).v) + 4 * slice_flops )); \
	echo "check-scan: $$slice_flops flops a slice, $$top_flops in all; spare flops apart:" \
	  "$(call count_spare_flops,$(CHECK_DIR)/layout/$(SLICE).v) a slice," \
	  "$(call count_spare_flops,$(CHECK_DIR)/layout/$(TOP).v) at the top"; \
	$(call check_sim,scan_$(SLICE),$(scan_files_slice),scan_shift_slice_tb,+flops=$$slice_flops,SCAN SHIFT); \
	$(call check_sim,scan_$(TOP),$(scan_files_top),scan_shift_top_tb,+flops=$$top_flops,SCAN SHIFT); \
	echo "check-scan: $$passed passed, $$failed failed"; \
	[[ $$failed == 0 ]]

# The scan check on a slice netlist with one chain cut must fail
# The first scan input in the netlist that is on a chain is tied low, so the
# chain through that flop loses the pattern. Spare flops have theirs on a
# tie-off net already.
scan_files_fault = $(CHECK_DIR)/cells.v sim/fakeram_256x128.sv $(CHECK_DIR)/fault_scan/$(SLICE).v tb/scan_shift_tb.sv

check-scan-fault:
	@$(call check_export,$(SLICE))
	@$(check_cells)
	@mkdir -p $(CHECK_DIR)/fault_scan
	@python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  sys.stdout.write(re.sub(r"\.SI\((?!spare_c\d+_low_\d+\))[^)]*\)", ".SI(1\x27b0)", text, count=1))' \
	  $(CHECK_DIR)/layout/$(SLICE).v > $(CHECK_DIR)/fault_scan/$(SLICE).v
	@cmp -s $(CHECK_DIR)/layout/$(SLICE).v $(CHECK_DIR)/fault_scan/$(SLICE).v \
	  && { echo "check-scan-fault: no scan input found to cut"; exit 1; } || true
	@echo "check-scan-fault: one scan input of $(SLICE) tied low"
	@passed=0; failed=0; \
	slice_flops=$(call count_flops,$(CHECK_DIR)/fault_scan/$(SLICE).v); \
	$(call check_sim,scan_fault,$(scan_files_fault),scan_shift_slice_tb,+flops=$$slice_flops,SCAN SHIFT); \
	if [[ $$failed == 1 ]]; then \
	  echo "check-scan-fault: PASS, the check failed on the cut chain"; \
	else \
	  echo "check-scan-fault: FAIL, the check passed the cut chain"; exit 1; \
	fi

# Reset from unknown state, on the RTL and the synthesized netlists
reset_files_rtl = $(RTL_$(1)) $(SIM_MODELS) tb/reset_x_tb.sv
reset_files_slice = $(firstword $(RTL_$(SLICE))) $(CHECK_DIR)/cells.v sim/fakeram_256x128.sv \
  $(BUILD)/$(SLICE)/1_synth.v tb/reset_x_tb.sv
reset_files_top = $(firstword $(RTL_$(TOP))) $(CHECK_DIR)/cells.v sim/fakeram_256x128.sv sim/fakeram_256x64.sv \
  $(BUILD)/$(SLICE)/1_synth.v $(BUILD)/$(TOP)/1_synth.v tb/reset_x_tb.sv

check-reset-x:
	@$(check_cells)
	@passed=0; failed=0; \
	for netlist in $(BUILD)/$(SLICE)/1_synth.v $(BUILD)/$(TOP)/1_synth.v; do \
	  [[ -f $$netlist ]] || { echo "check-reset-x: $$netlist is missing"; exit 1; }; \
	done; \
	$(call check_sim,reset_x_rtl_$(SLICE),$(call reset_files_rtl,$(SLICE)),reset_x_slice_tb,,RESET X); \
	$(call check_sim,reset_x_rtl_$(TOP),$(call reset_files_rtl,$(TOP)),reset_x_top_tb,,RESET X); \
	$(call check_sim,reset_x_netlist_$(SLICE),$(reset_files_slice),reset_x_slice_tb,,RESET X); \
	$(call check_sim,reset_x_netlist_$(TOP),$(reset_files_top),reset_x_top_tb,,RESET X); \
	echo "check-reset-x: $$passed passed, $$failed failed"; \
	[[ $$failed == 0 ]]

# The reset check on a deliberately broken RTL copy must fail
RESET_X_FAULT := tests/faults/reset_x_status_count.patch
reset_files_fault = $(addprefix $(CHECK_DIR)/fault/,$(RTL_$(TOP))) $(SIM_MODELS) tb/reset_x_tb.sv

check-reset-x-fault:
	@rm -rf $(CHECK_DIR)/fault && mkdir -p $(CHECK_DIR)/fault && cp -r rtl $(CHECK_DIR)/fault/
	@echo "check-reset-x-fault: applying $(RESET_X_FAULT) to a copy of the RTL"
	@patch -s -p1 -d $(CHECK_DIR)/fault < $(RESET_X_FAULT)
	@passed=0; failed=0; \
	$(call check_sim,reset_x_fault,$(reset_files_fault),reset_x_top_tb,,RESET X); \
	if [[ $$failed == 1 ]]; then \
	  echo "check-reset-x-fault: PASS, the check failed on the broken copy"; \
	else \
	  echo "check-reset-x-fault: FAIL, the check passed the broken copy"; exit 1; \
	fi

# Netlists and parasitics for flat timing: $(call flat_env,CORNER)
# CORNER is slow or fast, and may be a shell variable.
ifeq ($(CHECK_SOURCE),signoff)
flat_layouts = for level in $(SLICE) $(TOP); do \
  [[ -f $(BUILD)/signoff/$$level/layout/final.v ]] || { echo "check: no sign-off netlist of $$level"; exit 1; }; done
flat_env = $(call level_env,$(TOP)) STAGE_CHECKS= CORNER=$(1) PARASITICS=extracted \
  TOP_NETLIST=$(BUILD)/signoff/$(TOP)/layout/final.v SLICE_NETLIST=$(BUILD)/signoff/$(SLICE)/layout/final.v \
  TOP_SPEF=$(BUILD)/signoff/$(TOP)/parasitics/$$([[ $(1) == slow ]] && echo SS || echo FF).spef \
  SLICE_SPEF=$(BUILD)/signoff/$(SLICE)/parasitics/$$([[ $(1) == slow ]] && echo SS || echo FF).spef
else
flat_layouts = $(call check_export,$(SLICE)); $(call check_export,$(TOP))
flat_env = $(call level_env,$(TOP)) STAGE_CHECKS= CORNER=$(1) \
  PARASITICS=$$([[ $$(cat $(CHECK_DIR)/layout/*.spef.kind | sort -u) == extracted ]] && echo extracted || echo estimated) \
  TOP_NETLIST=$(CHECK_DIR)/layout/$(TOP).v SLICE_NETLIST=$(CHECK_DIR)/layout/$(SLICE).v \
  TOP_SPEF=$(CHECK_DIR)/layout/$(TOP).spef SLICE_SPEF=$(CHECK_DIR)/layout/$(SLICE).spef
endif

# Flat timing of both levels, each mode at each corner in a session of its own
check-flat-timing:
	@$(flat_layouts)
	@mkdir -p $(CHECK_DIR)/flat
	@passed=0; failed=0; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    echo "check-flat-timing: $$mode at the $$corner corner"; \
	    log=$(CHECK_DIR)/flat/$${mode}_$$corner; \
	    worst=$$log.$$([[ $$corner == slow ]] && echo setup || echo hold).rpt; \
	    if $(call flat_env,$$corner) MODE=$$mode SDC_FILE=constraints/$(TOP)_$$mode.sdc WORST_PATH_REPORT=$$worst \
	       $(call run_layout,scripts/flat_timing.tcl,$$log) > /dev/null; then \
	      passed=$$((passed + 1)); \
	    else \
	      failed=$$((failed + 1)); \
	    fi; \
	    grep -E "^(Clock roots|Worst|FLAT TIMING|Error)" $$log.log || tail -5 $$log.log; \
	  done; \
	done; \
	echo "check-flat-timing: $$passed passed, $$failed failed"; \
	[[ $$failed == 0 ]]

# Flat timing with the clock cut to 800 ps must fail at the slow corner
# The period is 141 ps shorter, more than the setup slack of the design.
FLAT_FAULT_PERIOD := 800

check-flat-timing-fault:
	@$(flat_layouts)
	@mkdir -p $(CHECK_DIR)/fault_flat
	@sed 's/-period 941 /-period $(FLAT_FAULT_PERIOD) /' constraints/$(TOP)_func.sdc > $(CHECK_DIR)/fault_flat/$(TOP)_func.sdc
	@grep -q -- '-period $(FLAT_FAULT_PERIOD) ' $(CHECK_DIR)/fault_flat/$(TOP)_func.sdc \
	  || { echo "check-flat-timing-fault: the period was not found in the SDC"; exit 1; }
	@echo "check-flat-timing-fault: func at the slow corner with a $(FLAT_FAULT_PERIOD) ps clock"
	@log=$(CHECK_DIR)/fault_flat/func_slow; \
	if $(call flat_env,slow) MODE=func SDC_FILE=$(CHECK_DIR)/fault_flat/$(TOP)_func.sdc \
	   $(call run_layout,scripts/flat_timing.tcl,$$log) > /dev/null; then \
	  grep -E "^FLAT TIMING" $$log.log; echo "check-flat-timing-fault: FAIL, the check passed the short clock"; exit 1; \
	fi; \
	grep -E "^FLAT TIMING" $$log.log || { tail -5 $$log.log; echo "check-flat-timing-fault: FAIL, no verdict"; exit 1; }; \
	echo "check-flat-timing-fault: PASS, the check failed on the short clock"

# Skew and insertion over every sink of both levels at each corner
# The routed slice gives the common-path credit from which the metric capture
# window is derived.
check-clock-skew:
	@$(flat_layouts)
	@mkdir -p $(CHECK_DIR)/skew
	@passed=0; failed=0; \
	for corner in slow fast; do \
	  echo "check-clock-skew: $$corner corner"; \
	  log=$(CHECK_DIR)/skew/$$corner; \
	  if ( $(call slice_figures,$$log,$$corner) ) && FIGURES=$$log.slice.txt \
	     $(call flat_env,$$corner) $(call run_layout,scripts/clock_skew.tcl,$$log) > /dev/null; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); \
	  fi; \
	  sed -n '/^Clock sinks/,$$p' $$log.log | grep -v "^The run ends" || tail -5 $$log.log; \
	done; \
	echo "check-clock-skew: $$passed passed, $$failed failed"; \
	[[ $$failed == 0 ]]

# Parasitics of one level at one corner for the boundary check: $(call level_spef,LEVEL,CORNER)
ifeq ($(CHECK_SOURCE),signoff)
level_spef = $(BUILD)/signoff/$(1)/parasitics/$$([[ $(2) == slow ]] && echo SS || echo FF).spef
else
level_spef = $(CHECK_DIR)/layout/$(1).spef
endif

# Boundary paths of the top against the slice budgets
# The slice gives its reference register and common-path credit, and the top,
# with the slices as their timing views, then judges every tone and metric path
# at its own register's clock offset. Each corner runs in sessions of its own.
BOUNDARY_BUDGET_SDC ?= constraints/$(SLICE)_views.sdc
slice_figures = $(call level_env,$(SLICE)) STAGE_CHECKS= CORNER=$(2) SDC_FILE=constraints/$(SLICE)_views.sdc \
    CREDIT_SDC=constraints/$(SLICE)_func.sdc SLICE_DATABASE=$(call check_database,$(SLICE)) \
    SLICE_SPEF=$(call level_spef,$(SLICE),$(2)) FIGURES_OUT=$(1).slice.txt \
    $(call run_layout,scripts/boundary_slice.tcl,$(1).slice) > /dev/null \
    || { tail -5 $(1).slice.log; exit 1; }
boundary_session = log=$(CHECK_DIR)/$(1)/$(2); \
  $(call slice_figures,$$log,$(2)); \
  $(call level_env,$(TOP)) STAGE_CHECKS= CORNER=$(2) SDC_FILE=constraints/$(TOP)_func.sdc \
    BUDGET_SDC=$(3) FIGURES=$$log.slice.txt TOP_DATABASE=$(call check_database,$(TOP)) \
    TOP_SPEF=$(call level_spef,$(TOP),$(2)) $(call run_layout,scripts/boundary_budget.tcl,$$log) > /dev/null

check-boundary:
	@$(flat_layouts)
	@mkdir -p $(CHECK_DIR)/boundary
	@passed=0; failed=0; \
	for corner in slow fast; do \
	  echo "check-boundary: the $$corner corner against $(BOUNDARY_BUDGET_SDC)"; \
	  if ( $(call boundary_session,boundary,$$corner,$(BOUNDARY_BUDGET_SDC)) ); then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); \
	  fi; \
	  sed -n '/^Condition/,/^BOUNDARY/p' $(CHECK_DIR)/boundary/$$corner.log | grep -v '^$$' \
	    || tail -5 $(CHECK_DIR)/boundary/$$corner.log; \
	done; \
	echo "check-boundary: $$passed passed, $$failed failed"; \
	[[ $$failed == 0 ]]

# The boundary check against the budgets of release 1.0 must fail
# Those left the spine 150 ps beyond the metric pins, which the capture paths
# exceed at SS.
check-boundary-fault:
	@$(flat_layouts)
	@mkdir -p $(CHECK_DIR)/fault_boundary
	@sed -E -e 's/(-max) [0-9.]+ (\$$tones)/\1 150 \2/' -e 's/(-max) [0-9.]+ (\$$metrics)/\1 150 \2/' \
	  -e 's/(-min) -?[0-9.]+ (\$$metrics)/\1 0 \2/' constraints/$(SLICE)_views.sdc > $(CHECK_DIR)/fault_boundary/budget.sdc
	@grep -q -- '-max 150 $$metrics' $(CHECK_DIR)/fault_boundary/budget.sdc \
	  || { echo "check-boundary-fault: the metric budget was not found in the SDC"; exit 1; }
	@echo "check-boundary-fault: the slow corner with the metric budget at 150 ps"
	@if ( $(call boundary_session,fault_boundary,slow,$(CHECK_DIR)/fault_boundary/budget.sdc) ); then \
	  echo "check-boundary-fault: FAIL, the check passed the old budgets"; exit 1; \
	fi
	@grep -E "^metric setup|^BOUNDARY" $(CHECK_DIR)/fault_boundary/slow.log
	@echo "check-boundary-fault: PASS, the check failed on the old budgets"

# Layout targets of both levels and the static drop of the last sign-off runs
check-targets:
	@mkdir -p $(CHECK_DIR)/targets
	@for entry in $(SLICE):$(call check_database,$(SLICE)) $(TOP):$(call check_database,$(TOP)); do \
	  level=$${entry%%:*}; database=$${entry#*:}; \
	  echo "check-targets: measuring $$database"; \
	  [[ -f $$database ]] || { echo "check-targets: no layout of $$level among $(CHECK_STAGES)"; exit 1; }; \
	  DATABASE=$$database FIGURES_OUT=$(CHECK_DIR)/targets/$$level.tsv STAGE_CHECKS= \
	    $(call run_layout,scripts/level_figures.tcl,$(CHECK_DIR)/targets/figures_$$level) > /dev/null \
	    || { tail -5 $(CHECK_DIR)/targets/figures_$$level.log; exit 1; }; \
	done
	@python3 scripts/design_targets.py --slice $(CHECK_DIR)/targets/$(SLICE).tsv --top $(CHECK_DIR)/targets/$(TOP).tsv \
	  --signoff $(BUILD)/signoff

# The targets on a slice outline made square must fail
check-targets-fault:
	@[[ -f $(CHECK_DIR)/targets/$(SLICE).tsv && -f $(CHECK_DIR)/targets/$(TOP).tsv ]] \
	  || { echo "check-targets-fault: run check-targets first"; exit 1; }
	@mkdir -p $(CHECK_DIR)/fault_targets
	@awk -F'\t' -v OFS='\t' '$$1 == "die_height_um" { $$2 = 96.024 } { print }' $(CHECK_DIR)/targets/$(SLICE).tsv \
	  > $(CHECK_DIR)/fault_targets/$(SLICE).tsv
	@echo "check-targets-fault: slice outline set to 96.024 x 96.024 um"
	@if python3 scripts/design_targets.py --slice $(CHECK_DIR)/fault_targets/$(SLICE).tsv \
	     --top $(CHECK_DIR)/targets/$(TOP).tsv --signoff $(BUILD)/signoff | grep -E "slice_outline|^DESIGN TARGETS"; \
	   [[ $${PIPESTATUS[0]} == 0 ]]; then \
	  echo "check-targets-fault: FAIL, the targets passed the square outline"; exit 1; \
	fi
	@echo "check-targets-fault: PASS, the targets failed on the square outline"

# The floorplan check on the slice before scan stitching must fail
check-floorplan-fault:
	@[[ -f $(BUILD)/$(SLICE)/2_floorplan.odb ]] || { echo "check-floorplan-fault: no floorplan of $(SLICE)"; exit 1; }
	@mkdir -p $(CHECK_DIR)/fault_floorplan
	@echo "check-floorplan-fault: floorplan check on $(BUILD)/$(SLICE)/2_floorplan.odb, whose chains are not stitched"
	@if $(call level_env,$(SLICE)) STAGE_CHECKS= LAYOUT=$(BUILD)/$(SLICE)/2_floorplan.odb \
	     $(call run_layout,scripts/check_floorplan.tcl,$(CHECK_DIR)/fault_floorplan/check_floorplan) > /dev/null; then \
	  echo "check-floorplan-fault: FAIL, the check passed an unstitched slice"; exit 1; \
	fi
	@grep -iE "chains|FLOORPLAN" $(CHECK_DIR)/fault_floorplan/check_floorplan.log | head -5
	@echo "check-floorplan-fault: PASS, the check failed on the unstitched slice"

# Every check, each run even when an earlier one failed
check-all:
	@passed=0; failed=0; \
	for check in $(CHECK_TARGETS); do \
	  echo "check-all $$check: running"; \
	  if $(MAKE) --no-print-directory $$check; then \
	    passed=$$((passed + 1)); echo "check-all $$check: PASS"; \
	  else \
	    failed=$$((failed + 1)); echo "check-all $$check: FAIL"; \
	  fi; \
	done; \
	echo "check-all: $$passed passed, $$failed failed"; \
	[[ $$failed == 0 ]]
