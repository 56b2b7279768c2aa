# Planted faults

# A fault's build in the sign-off command's copy of the project damages a
# database there with one of the fault- targets, named as FAULT_OUT, and its
# command then runs an own check. A damaged final database loses its final
# extraction, so the checks extract it again. Without FAULT_OUT a target writes beside the
# checks and leaves the level's database alone.
FAULT_DIR = $(CHECK_DIR)/faults
FAULT_THREADS = 1
DAMAGE_TARGETS := fault-scan-slice fault-scan-top fault-square-slice fault-clock-top
.PHONY: $(DAMAGE_TARGETS) check-targets-layout check-floorplan-slice-built
$(DAMAGE_TARGETS): THREADS = $(FAULT_THREADS)
check-targets-layout check-floorplan-slice-built: THREADS = $(CHECK_THREADS)

# Damaged copy of a level's newest database
# $(call damage_database,LEVEL,SCRIPT,NAME,SETTINGS,RUNNER), where RUNNER is
# run_layout, or run_backend for a script that routes again.
damage_database = database=$(call check_database,$(1)); \
  [[ -f $$database ]] || { echo "$(3): no layout of $(1) among $(CHECK_STAGES)"; exit 1; }; \
  echo "$(3): $$database to $(FAULT_OUT)"; \
  mkdir -p $(FAULT_DIR) $(dir $(FAULT_OUT)); \
  $(call level_env,$(1)) $(4) STAGE_CHECKS= DATABASE=$$database DATABASE_OUT=$(FAULT_OUT) \
    $(call $(or $(5),run_layout),$(2),$(FAULT_DIR)/$(3)) > /dev/null || { tail -5 $(FAULT_DIR)/$(3).log; exit 1; }; \
  grep "^Wrote " $(FAULT_DIR)/$(3).log; \
  case $(FAULT_OUT) in */6_final.odb) rm -f $(dir $(FAULT_OUT))6_final_rcx.spef;; esac

# One scan input tied low
fault-scan-slice: FAULT_OUT = $(FAULT_DIR)/$(SLICE)_scan.odb
fault-scan-slice:
	@$(call damage_database,$(SLICE),scripts/faults/tie_scan_input.tcl,$@,,run_backend)

fault-scan-top: FAULT_OUT = $(FAULT_DIR)/$(TOP)_scan.odb
fault-scan-top:
	@$(call damage_database,$(TOP),scripts/faults/tie_scan_input.tcl,$@,,run_backend)

# Slice die widened to a square
fault-square-slice: FAULT_OUT = $(FAULT_DIR)/$(SLICE)_square.odb
fault-square-slice:
	@$(call damage_database,$(SLICE),scripts/faults/square_outline.tcl,$@)

# Delay buffers ahead of one slice clock pin
# Eight LVT BUFx2 put about 150 ps on that slice at the slow corner, well past
# the 100 ps skew limit.
CLOCK_FAULT_SLICE := u_slice0
CLOCK_FAULT_BUFFERS := 8
CLOCK_FAULT_CELL := BUFx2_ASAP7_75t_L
slow_slice_clock = $(call damage_database,$(TOP),scripts/faults/slow_slice_clock.tcl,$(1), \
  FAULT_SLICE=$(CLOCK_FAULT_SLICE) FAULT_BUFFERS=$(CLOCK_FAULT_BUFFERS) FAULT_CELL=$(CLOCK_FAULT_CELL),run_backend)

fault-clock-top: FAULT_OUT = $(FAULT_DIR)/$(TOP)_clock.odb
fault-clock-top:
	@$(call slow_slice_clock,$@)

# Skew and insertion against their limits: $(call skew_limits,LOG,NAME)
# Reads the verdict of each corner in LOG, prints it and sets corners and
# missed. A verdict on estimated parasitics counts as missed.
skew_verdict := s/^CLOCK SKEW [A-Z]+: ([A-Z]+), skew ([0-9.]+) ps over [0-9]+ registers and SRAMs \(limit ([0-9.]+) ps\), insertion [0-9.]+ ps, ([0-9.]+) ps with late derate \(limit ([0-9.]+) ps\)(.*)/\1 \2 \3 \4 \5 \6/p
skew_limits = corners=0; missed=""; \
  while read -r corner skew skew_limit insertion insertion_limit rest; do \
    corners=$$((corners + 1)); \
    result=met; \
    if [[ $$rest == *estimated* ]] || ! awk -v skew=$$skew -v skew_limit=$$skew_limit -v insertion=$$insertion \
         -v insertion_limit=$$insertion_limit 'BEGIN { exit !(skew <= skew_limit && insertion <= insertion_limit) }'; then \
      result=missed; missed="$$missed $$corner"; \
    fi; \
    echo "$(2): $$corner skew $$skew ps (limit $$skew_limit ps), insertion $$insertion ps with late derate (limit $$insertion_limit ps), $$result$${rest:+ $$rest}"; \
  done < <(sed -nE '$(skew_verdict)' $(1))

# The skew check on a top with a slow slice clock must fail
# It must fail on the skew or insertion limit, not only on a budget line.
SKEW_FAULT_DIR = $(CHECK_DIR)/fault_skew
check-clock-skew-fault: FAULT_OUT = $(SKEW_FAULT_DIR)/$(TOP).odb

check-clock-skew-fault:
	@$(call check_export,$(SLICE))
	@$(call slow_slice_clock,$@)
	@echo "check-clock-skew-fault: exporting $(FAULT_OUT)"
	@$(call level_env,$(TOP)) STAGE_CHECKS= DATABASE=$(FAULT_OUT) NETLIST_OUT=$(SKEW_FAULT_DIR)/$(TOP).v \
	  SPEF_OUT=$(SKEW_FAULT_DIR)/$(TOP).spef \
	  $(call run_layout,scripts/export_level.tcl,$(SKEW_FAULT_DIR)/export_$(TOP)) > /dev/null \
	  || { tail -5 $(SKEW_FAULT_DIR)/export_$(TOP).log; exit 1; }
	@[[ $$(cat $(CHECK_DIR)/layout/$(SLICE).spef.kind $(SKEW_FAULT_DIR)/$(TOP).spef.kind | sort -u) == extracted ]] \
	  || { echo "check-clock-skew-fault: FAIL, parasitics are not extracted, which alone fails the check"; exit 1; }
	@echo "check-clock-skew-fault: skew at the slow corner with $(CLOCK_FAULT_BUFFERS) buffers ahead of $(CLOCK_FAULT_SLICE)/clk"
	@log=$(SKEW_FAULT_DIR)/slow; \
	( $(call slice_figures,$$log,slow) ) || { echo "check-clock-skew-fault: FAIL, no slice figures"; exit 1; }; \
	if FIGURES=$$log.slice.txt $(call level_env,$(TOP)) STAGE_CHECKS= CORNER=slow PARASITICS=extracted \
	     TOP_NETLIST=$(SKEW_FAULT_DIR)/$(TOP).v SLICE_NETLIST=$(CHECK_DIR)/layout/$(SLICE).v \
	     TOP_SPEF=$(SKEW_FAULT_DIR)/$(TOP).spef SLICE_SPEF=$(CHECK_DIR)/layout/$(SLICE).spef \
	     $(call run_layout,scripts/clock_skew.tcl,$$log) > /dev/null; then \
	  grep "^CLOCK SKEW" $$log.log; echo "check-clock-skew-fault: FAIL, the check passed the slow slice clock"; exit 1; \
	fi; \
	grep -E "^(Slice registers|Spread between)" $$log.log || true; \
	$(call skew_limits,$$log.log,check-clock-skew-fault); \
	if [[ $$corners != 1 ]]; then \
	  tail -5 $$log.log; echo "check-clock-skew-fault: FAIL, the check gave no measured verdict"; exit 1; \
	fi; \
	if [[ -z $$missed ]]; then \
	  echo "check-clock-skew-fault: FAIL, the check failed, but within the skew and insertion limits"; exit 1; \
	fi; \
	echo "check-clock-skew-fault: PASS, the check failed on the slow slice clock"

# The skew check with a larger slice credit must fail on the metric window
# Adding 20 ps to the slice's common-path credit moves the window's hold edge
# 19 ps earlier, past the metric capture registers of the layout, so only the
# metric capture line may be missed.
WINDOW_FAULT_CREDIT := 20
CHECK_TARGETS += check-clock-skew-window-fault
.PHONY: check-clock-skew-window-fault
check-clock-skew-window-fault:
	@$(flat_layouts)
	@mkdir -p $(CHECK_DIR)/fault_window
	@log=$(CHECK_DIR)/fault_window/slow; \
	( $(call slice_figures,$$log,slow) ) || { echo "check-clock-skew-window-fault: FAIL, no slice figures"; exit 1; }; \
	credit=$$(sed -nE 's/.*credit ([-0-9.]+).*/\1/p' $$log.slice.txt); \
	[[ -n $$credit ]] || { echo "check-clock-skew-window-fault: FAIL, no credit in $$log.slice.txt"; exit 1; }; \
	raised=$$(awk -v credit=$$credit -v extra=$(WINDOW_FAULT_CREDIT) 'BEGIN { printf "%.3f", credit + extra }'); \
	sed -E "s/credit [-0-9.]+/credit $$raised/" $$log.slice.txt > $$log.raised.txt; \
	echo "check-clock-skew-window-fault: slice credit $$credit ps raised to $$raised ps at the slow corner"; \
	if FIGURES=$$log.raised.txt $(call flat_env,slow) $(call run_layout,scripts/clock_skew.tcl,$$log) > /dev/null; then \
	  grep "^CLOCK SKEW" $$log.log; echo "check-clock-skew-window-fault: FAIL, the check passed the raised credit"; exit 1; \
	fi; \
	grep -E "^(Metric capture window|Missed at|CLOCK SKEW)" $$log.log || { tail -5 $$log.log; exit 1; }; \
	missed=$$(grep -c "^Missed at" $$log.log); \
	if [[ $$missed != 1 ]] || ! grep -q "^Missed at SS: Metric capture registers against the slices' mean" $$log.log; then \
	  echo "check-clock-skew-window-fault: FAIL, the check did not fail on the metric capture line alone"; exit 1; \
	fi; \
	echo "check-clock-skew-window-fault: PASS, the check failed on the metric capture window"

# Layout targets without the static drop
# The drop comes from the reports of the last sign-off runs, which a whole
# sign-off run empties first, so ir_split is left out of this verdict.
check-targets-layout:
	@mkdir -p $(CHECK_DIR)/targets
	@$(MAKE) --no-print-directory check-targets > $(CHECK_DIR)/targets/layout.log 2>&1 || true
	@grep -E "^(check-targets|design targets|DESIGN TARGETS)" $(CHECK_DIR)/targets/layout.log || true
	@grep -q "^DESIGN TARGETS" $(CHECK_DIR)/targets/layout.log \
	  || { tail -5 $(CHECK_DIR)/targets/layout.log; echo "check-targets-layout: FAIL, the targets gave no verdict"; exit 1; }
	@missed=$$(awk -F': ' '/^design targets: [a-z_]+: FAIL/ && $$2 != "ir_split" { print $$2 }' \
	  $(CHECK_DIR)/targets/layout.log | paste -sd ' ' -); \
	if [[ -n $$missed ]]; then \
	  echo "check-targets-layout: FAIL, $$missed"; exit 1; \
	fi; \
	echo "check-targets-layout: PASS, the layout targets are met, ir_split aside"

# Floorplan check on the slice's placed database as it stands
# Unlike check-floorplan-slice it has no stage dependencies, which would
# remake the placement in a copy of the project.
check-floorplan-slice-built:
	@[[ -f $(BUILD)/$(SLICE)/3_place.odb ]] || { echo "check-floorplan-slice-built: no placement of $(SLICE)"; exit 1; }
	@mkdir -p $(CHECK_DIR)/floorplan
	@log=$(CHECK_DIR)/floorplan/$(SLICE); \
	if $(call level_env,$(SLICE)) STAGE_CHECKS= $(call run_layout,scripts/check_floorplan.tcl,$$log) > /dev/null; then \
	  grep -E "^(PASS|FAIL|check_floorplan)" $$log.log; \
	else \
	  grep -E "^(PASS|FAIL|check_floorplan)" $$log.log || tail -5 $$log.log; exit 1; \
	fi
