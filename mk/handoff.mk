# Hand-off views

# This file is read before the Makefile sets BUILD, so only recipes name the
# Makefile's variables.
#
# The hand-off reads what the stages have built and names no stage as a
# prerequisite, because each stage's stamp holds the thread count, and a
# hand-off run with a THREADS other than the build's would rebuild both
# levels. Build first with make signoff, or make gds-slice views gds-top.
HANDOFF_RUN ?= local
HANDOFF_DIR = $(BUILD)/handoff
HANDOFF_WORK = $(BUILD)/h_handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
VIEW_SDC_pucch_slice := constraints/pucch_slice_views.sdc
VIEW_SDC_pucch_rx := constraints/pucch_rx_views.sdc

# Files in the order that the stages leave them
# Each pair names a file and one that must be older.
handoff_order = $(foreach level,$(LEVELS), \
    $(foreach suffix,odb def v spef sdc,$(BUILD)/$(level)/6_final.$(suffix):$(BUILD)/$(level)/6_final.sha) \
    $(BUILD)/$(level)/6_final.gds:$(BUILD)/$(level)/6_final.gds.sha $(BUILD)/$(level)/6_final.gds:$(BUILD)/$(level)/6_final.odb \
    $(BUILD)/$(level)/6_final_rcx.spef:$(BUILD)/$(level)/6_final_rcx.sha $(BUILD)/$(level)/6_final_rcx.spef:$(BUILD)/$(level)/6_final.odb) \
  $(foreach view,$(SLICE_VIEWS),$(view):$(SLICE_DIR)/views.sha $(view):$(SLICE_DIR)/6_final_rcx.spef \
    $(BUILD)/$(TOP)/2_floorplan.odb:$(view)) \
  $(BUILD)/$(TOP)/6_final.gds:$(SLICE_DIR)/6_final.gds

# Environment of a hand-off session: $(call handoff_env,LEVEL)
handoff_env = $(call level_env,$(1)) STAGE_CHECKS= VIEW_SDC=$(VIEW_SDC_$(1)) HANDOFF_DIR=$(HANDOFF_DIR)/$(1) \
  WORK_DIR=$(HANDOFF_WORK)/$(1)

# Run one hand-off session: $(call handoff_session,LEVEL,SETTINGS,NAME,RUN_MACRO)
handoff_session = log=$(HANDOFF_WORK)/logs/$(1)_$(3); \
  if ! $(call handoff_env,$(1)) $(2) $(call $(4),flow/handoff_views.tcl,$$log) > /dev/null; then \
    tail -5 $$log.log; echo "handoff: $(3) session of $(1) failed"; exit 1; \
  fi; \
  grep -E "^(Wrote|LEF)" $$log.log

.PHONY: handoff handoff-arcs
handoff:
	@echo "handoff: checking the final views of $(LEVELS)"
	@for pair in $(handoff_order); do \
	  file=$${pair%%:*}; older=$${pair#*:}; \
	  if [[ ! -s $$file || ! -e $$older ]]; then \
	    echo "handoff: $$file or $$older is missing, so build with make signoff first"; exit 1; \
	  fi; \
	  if [[ ! $$file -nt $$older ]]; then \
	    echo "handoff: $$file is older than $$older, so build with make signoff first"; exit 1; \
	  fi; \
	done
	@echo "handoff: checking $(VIEW_SDC_$(TOP)) against the functional constraints"
	@diff <(grep -v -e '^#' -e '^$$' -e set_driving_cell constraints/$(TOP)_func.sdc) \
	  <(grep -v -e '^#' -e '^$$' $(VIEW_SDC_$(TOP))) \
	  || { echo "handoff: $(VIEW_SDC_$(TOP)) differs from the functional constraints"; exit 1; }
	@rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)
	@mkdir -p $(addprefix $(HANDOFF_DIR)/,$(LEVELS)) $(HANDOFF_WORK)/logs

	@echo "handoff: layouts, netlists and parasitics"
	@for level in $(LEVELS); do \
	  for suffix in gds v; do \
	    cp $(BUILD)/$$level/6_final.$$suffix $(HANDOFF_DIR)/$$level/$$level.$$suffix; \
	  done; \
	  cp $(BUILD)/$$level/6_final_rcx.spef $(HANDOFF_DIR)/$$level/$$level.spef; \
	done

	@echo "handoff: timing views and abstract of $(SLICE)"
	@if grep -q "^Abstract $(SLICE_DIR)/$(SLICE).lef from 6_final$$" $(SLICE_DIR)/logs/view_typical.log \
	    $(foreach corner,$(HANDOFF_CORNERS),&& grep -q "^Timing view $(SLICE_DIR)/$(SLICE)_$(corner).lib from 6_final$$" \
	      $(SLICE_DIR)/logs/view_$(corner).log); then \
	  echo "handoff: the views in $(SLICE_DIR) come from the routed database, so they are copied"; \
	  cp $(SLICE_VIEWS) $(HANDOFF_DIR)/$(SLICE)/; \
	else \
	  echo "handoff: the views in $(SLICE_DIR) do not come from the routed database, so they are written"; \
	  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_session,$(SLICE),CORNER=$(corner),$(corner),run_layout);) \
	fi
	@$(call handoff_session,$(SLICE),CHECK_LEF=$(HANDOFF_DIR)/$(SLICE)/$(SLICE).lef,lef_check,run_layout)

	@echo "handoff: timing views and abstract of $(TOP)"
	@$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_session,$(TOP),CORNER=$(corner),$(corner),run_layout);)

	@echo "handoff: constraints"
	@$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES), \
	  $(call handoff_session,$(level),MODE=$(mode),$(mode),run_backend);))

	@python3 scripts/handoff_manifest.py --dir $(HANDOFF_DIR) --run '$(HANDOFF_RUN)' --levels $(LEVELS) \
	  --corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES) \
	  --bases $(foreach level,$(LEVELS),$(BUILD)/$(level)/6_final.odb $(BUILD)/$(level)/6_final.def)

# Port arcs of the timing views against the routed levels
# Each level is timed at each corner in a session of its own, with the
# constraints that its views were written from, over every functional port and
# the slice's scan outputs. The views come from the final extraction, which
# the levels are timed on by default. With ARC_SOURCE set to signoff they are
# timed on the parasitics of the last sign-off runs instead. A session only
# measures, so it ends on the check that every path is timed; the views'
# constraints have no port drivers and are no sign-off.
ARC_INPUTS_pucch_slice := tone_* rst_n
ARC_OUTPUTS_pucch_slice := pm_* scan_out*
ARC_INPUTS_pucch_rx := tone_* rst_n
ARC_OUTPUTS_pucch_rx := dec_*
ARC_SOURCE ?= layout
ARC_DIR = $(HANDOFF_WORK)/arcs$(if $(filter signoff,$(ARC_SOURCE)),_signoff)
ifeq ($(ARC_SOURCE),signoff)
arc_spef = $(BUILD)/signoff/$(1)/parasitics/$(patsubst slow,SS,$(patsubst typical,TT,$(patsubst fast,FF,$(2)))).spef
else
arc_spef = $(BUILD)/$(1)/6_final_rcx.spef
endif

# Time one level at one corner: $(call handoff_arcs_session,LEVEL,CORNER)
handoff_arcs_session = echo "handoff-arcs: timing $(1) at the $(2) corner"; \
  log=$(ARC_DIR)/$(1)_$(2); \
  if ! $(call level_env,$(1)) STAGE_CHECKS=timed CORNER=$(2) VIEW_SDC=$(VIEW_SDC_$(1)) ARCS_OUT=$$log.tsv \
      ARC_SPEF=$(call arc_spef,$(1),$(2)) \
      ARC_INPUTS='$(ARC_INPUTS_$(1))' ARC_OUTPUTS='$(ARC_OUTPUTS_$(1))' \
      $(call run_layout,scripts/handoff_arcs.tcl,$$log) > /dev/null; then \
    tail -5 $$log.log; echo "handoff-arcs: timing $(1) at the $(2) corner failed"; exit 1; \
  fi; \
  grep "^Port paths" $$log.log

handoff-arcs:
	@[[ -f $(HANDOFF_DIR)/MANIFEST.tsv ]] || { echo "handoff-arcs: no hand-off views, so run make handoff first"; exit 1; }
	@rm -rf $(ARC_DIR) && mkdir -p $(ARC_DIR)
	@$(foreach level,$(LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_arcs_session,$(level),$(corner));))
	@python3 scripts/handoff_arcs.py --views $(HANDOFF_DIR) --timing $(ARC_DIR)/*.tsv \
	  --sdc $(foreach level,$(LEVELS),$(level)=$(VIEW_SDC_$(level))) --out $(ARC_DIR)/arcs.md

# The arc comparison with the slice's slow timing against its fast view must fail
.PHONY: handoff-arcs-fault
handoff-arcs-fault:
	@[[ -f $(HANDOFF_WORK)/arcs/$(SLICE)_slow.tsv ]] || { echo "handoff-arcs-fault: run make handoff-arcs first"; exit 1; }
	@mkdir -p $(HANDOFF_WORK)/arcs_fault
	@awk -F'\t' -v OFS='\t' 'NR > 1 { $$2 = "fast" } { print }' $(HANDOFF_WORK)/arcs/$(SLICE)_slow.tsv \
	  > $(HANDOFF_WORK)/arcs_fault/$(SLICE)_fast.tsv
	@echo "handoff-arcs-fault: the slow timing of $(SLICE) against its fast view"
	@if python3 scripts/handoff_arcs.py --views $(HANDOFF_DIR) --timing $(HANDOFF_WORK)/arcs_fault/$(SLICE)_fast.tsv \
	     --sdc $(SLICE)=$(VIEW_SDC_$(SLICE)) | grep "^HANDOFF ARCS"; [[ $${PIPESTATUS[0]} == 0 ]]; then \
	  echo "handoff-arcs-fault: FAIL, the comparison passed the wrong corner"; exit 1; \
	fi
	@echo "handoff-arcs-fault: PASS, the comparison failed on the wrong corner"
