# Lopburi-PUCCH build

SHELL := /bin/bash
.SHELLFLAGS := -euo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:
.SUFFIXES:
.SECONDEXPANSION:

include tools/tools.mk

# Back-end stages and own checks, one include per part of the flow
.DEFAULT_GOAL := all
-include $(sort $(wildcard mk/*.mk))

BUILD := build
THREADS ?= 8
SLICE := pucch_slice
TOP := pucch_rx
LEVELS := $(SLICE) $(TOP)

# Platform
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
SIGNOFF_DIR ?= /opt/signoff
SIGNOFF_JOBS ?= $(THREADS)

# Libraries of one corner
# LVT comes first and gives the flops and clock gates. SLVT adds logic only.
corner_libs = $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_LVT_$(1)_nldm_2*.lib*)) \
  $(filter-out %_SEQ_SLVT_$(1)_nldm_220123.lib,$(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_SLVT_$(1)_nldm_2*.lib*)))
SLOW_LIBS := $(call corner_libs,SS)

# SRAM views
# They are typical only and serve every corner.
RAM_LIBS_$(SLICE) := $(LIB_DIR)/fakeram_256x128.lib
RAM_LIBS_$(TOP) := $(LIB_DIR)/fakeram_256x64.lib

# Cells kept out of synthesis
# Flops must be DFFHQN, which the layout swaps for their SDFH scan twins, so
# DFFHQx4, falling-edge flops, flops with set or reset and latches are barred.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF*
SLVT_LIMIT_PCT := 25
LEAK_PRICE ?=

# Sources
# Each level's files come from its design description, package first.
json_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))')
RTL_$(SLICE) := $(call json_files,designs/$(SLICE).json)
RTL_$(TOP) := $(call json_files,design.json)
BLACKBOXES_$(SLICE) :=
BLACKBOXES_$(TOP) := $(SLICE)

# Constraints
SDC_$(SLICE) := constraints/$(SLICE)_func.sdc
SDC_$(TOP) := constraints/$(TOP)_func.sdc
SDC_DEPS_$(SLICE) := $(SDC_$(SLICE)) constraints/$(SLICE)_views.sdc
SDC_DEPS_$(TOP) := $(SDC_$(TOP))

# Layout scripts of each level
SHORT_$(SLICE) := slice
SHORT_$(TOP) := top
FLOORPLAN_SCRIPTS_$(SLICE) := flow/floorplan_slice.tcl flow/pdn_slice.tcl
FLOORPLAN_SCRIPTS_$(TOP) := flow/floorplan_top.tcl flow/pdn_top.tcl
COMMON_SCRIPTS := flow/libraries.tcl flow/floorplan_common.tcl flow/scan_swap.tcl
SETTINGS = flow/settings_$(SHORT_$(1)).tcl
PLACE_SCRIPTS := flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl flow/spare_plan.tcl

# Slice views that the top reads
SLICE_DIR := $(BUILD)/$(SLICE)
SLICE_VIEWS := $(SLICE_DIR)/$(SLICE).lef $(foreach corner,slow typical fast,$(SLICE_DIR)/$(SLICE)_$(corner).lib)
VIEW_DEPS_$(SLICE) :=
VIEW_DEPS_$(TOP) := $(SLICE_VIEWS)

.PHONY: all synth floorplan place views extract pictures model cases bench equiv early ci versions clean FORCE
all: place

# Content stamps
# A stage's stamp is rewritten only when the content of its inputs or its
# command changes, and the stage follows the stamp, not the inputs' dates.
# $(call stamp,INPUT_FILES,COMMAND_TEXT)
define stamp
	@mkdir -p $(@D)
	@{ printf '%s\n' '$(subst ','"'"',$(2))'; sha256sum $(1); } | sha256sum > $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(@F): inputs changed"; fi
endef

# Environment of every stage of one level
level_env = DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
  SIGNOFF_DIR=$(SIGNOFF_DIR) SDC_FILE=$(SDC_$(1)) NETLIST=$(BUILD)/$(1)/1_synth.v SLICE_DIR=$(SLICE_DIR)

# Synthesis
synth_env = $(call level_env,$(1)) OUT_DIR=$(BUILD)/$(1) RTL_FILES='$(RTL_$(1))' \
  LIB_FILES='$(SLOW_LIBS) $(RAM_LIBS_$(1))' DONT_USE_CELLS='$(DONT_USE)' BLACKBOXES='$(BLACKBOXES_$(1))' \
  SDC_READ_DIR=$(SIGNOFF_DIR) SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT) LEAK_PRICE='$(LEAK_PRICE)'

$(BUILD)/%/1_synth.sha: FORCE
	$(call stamp,$(RTL_$*) $(SDC_DEPS_$*) tools/synth.tcl,$(call synth_env,$*) $(SYNTHESIZE))

$(BUILD)/%/1_synth.v: $(BUILD)/%/1_synth.sha
	@echo "== synthesis of $*"
	@mkdir -p $(@D)/logs
	$(call synth_env,$*) $(SYNTHESIZE) 2>&1 | tee $(@D)/logs/1_synth.log
	@cat $(@D)/reports/synth_summary.txt

# Floorplan, scan swap and power grid
floorplan_inputs = $(BUILD)/$(1)/1_synth.v $(FLOORPLAN_SCRIPTS_$(1)) $(COMMON_SCRIPTS) \
  $(call SETTINGS,$(1)) $(SDC_DEPS_$(1)) $(VIEW_DEPS_$(1)) tools/stage.tcl
floorplan_env = $(call level_env,$(1)) STAGE_CHECKS=power_grid

$(BUILD)/%/2_floorplan.sha: $(BUILD)/%/1_synth.v $$(VIEW_DEPS_$$*) FORCE
	$(call stamp,$(call floorplan_inputs,$*),$(call floorplan_env,$*) \
	  $(call run_layout,flow/floorplan_$(SHORT_$*).tcl,$(BUILD)/$*/logs/2_floorplan))

$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/2_floorplan.sha
	@echo "== floorplan of $*"
	@mkdir -p $(@D)/logs
	$(call floorplan_env,$*) $(call run_layout,flow/floorplan_$(SHORT_$*).tcl,$(@D)/logs/2_floorplan)

# Global placement, scan stitch and detailed placement
place_inputs = $(BUILD)/$(1)/2_floorplan.odb $(PLACE_SCRIPTS) $(COMMON_SCRIPTS) \
  $(call SETTINGS,$(1)) $(SDC_DEPS_$(1)) $(VIEW_DEPS_$(1)) tools/stage.tcl
place_env = $(call level_env,$(1)) STAGE_CHECKS='placement power_grid clocked timed'

$(BUILD)/%/3_place.sha: $(BUILD)/%/2_floorplan.odb FORCE
	$(call stamp,$(call place_inputs,$*),$(call place_env,$*) \
	  $(call run_layout,flow/place.tcl,$(BUILD)/$*/logs/3_place))

$(BUILD)/%/3_place.odb: $(BUILD)/%/3_place.sha
	@echo "== placement of $*"
	@mkdir -p $(@D)/logs
	$(call place_env,$*) $(call run_layout,flow/place.tcl,$(@D)/logs/3_place)

# Slice timing views and abstract
# One session for each corner, since a session with several corners gives
# every view the slow clock-to-output. The typical session also writes the LEF.
# Views of the final layout are timed on its final extraction.
VIEW_CORNERS := slow typical fast
ABSTRACT_SOURCE ?= 6_final
VIEW_PARASITICS = $(if $(filter 6_final,$(ABSTRACT_SOURCE)),$(SLICE_DIR)/6_final_rcx.spef)
views_inputs = $(SLICE_DIR)/$(ABSTRACT_SOURCE).odb $(VIEW_PARASITICS) flow/abstract.tcl $(COMMON_SCRIPTS) \
  $(call SETTINGS,$(SLICE)) constraints/$(SLICE)_views.sdc tools/stage.tcl
views_env = $(call level_env,$(SLICE)) VIEW_SDC=constraints/$(SLICE)_views.sdc \
  ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) STAGE_CHECKS= $(if $(VIEW_PARASITICS),PARASITICS=$(VIEW_PARASITICS))

$(SLICE_DIR)/views.sha: $(SLICE_DIR)/$(ABSTRACT_SOURCE).odb $(VIEW_PARASITICS) FORCE
	$(call stamp,$(views_inputs),$(views_env) $(call run_layout,flow/abstract.tcl,$(SLICE_DIR)/logs/views))

$(SLICE_VIEWS) &: $(SLICE_DIR)/views.sha
	@mkdir -p $(SLICE_DIR)/logs
	for corner in $(VIEW_CORNERS); do \
	  echo "== $$corner view of $(SLICE)"; \
	  $(views_env) CORNER=$$corner $(call run_layout,flow/abstract.tcl,$(SLICE_DIR)/logs/view_$$corner); \
	done

# Final extraction of a routed level
# The router's own extraction gives other loads than the sign-off runs (24.7
# against 14.4 fF on the clock trunk's first net in run r08), so the views and
# the hand-off parasitics come from the final DEF in the open extractor, with
# the platform's via resistances, which is how sign-off extracts.
rcx_inputs = $(BUILD)/$(1)/6_final.def flow/extract.tcl flow/via_resistance.tcl flow/libraries.tcl $(VIEW_DEPS_$(1))
rcx_env = DESIGN=$(1) SLICE_DIR=$(SLICE_DIR) PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$(BUILD)/$(1)/6_final.def

$(BUILD)/%/6_final_rcx.sha: $(BUILD)/%/6_final.odb FORCE
	$(call stamp,$(call rcx_inputs,$*),$(call rcx_env,$*) openroad flow/extract.tcl)

$(BUILD)/%/6_final_rcx.spef: $(BUILD)/%/6_final_rcx.sha
	@echo "== final extraction of $*"
	$(call rcx_env,$*) SPEF_OUT=$@ openroad -exit -no_splash -threads $(THREADS) -log $(BUILD)/$*/logs/6_final_rcx.log \
	  flow/extract.tcl > /dev/null
	@grep -E "^Resistance|^Wrote" $(BUILD)/$*/logs/6_final_rcx.log

# Pictures of placed levels
PICTURES := $(foreach level,$(LEVELS),$(BUILD)/$(level)/3_place.png)

$(BUILD)/%/3_place.png: $(BUILD)/%/3_place.odb
	$(call level_env,$*) DEF_FILE=$(BUILD)/$*/3_place.def PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash -log $(BUILD)/$*/logs/3_place_picture.log flow/picture.tcl

# Level targets
synth: $(foreach level,$(LEVELS),$(BUILD)/$(level)/1_synth.v)
floorplan: $(foreach level,$(LEVELS),$(BUILD)/$(level)/2_floorplan.odb)
place: $(foreach level,$(LEVELS),$(BUILD)/$(level)/3_place.odb)
views: $(SLICE_VIEWS)
extract: $(foreach level,$(LEVELS),$(BUILD)/$(level)/6_final_rcx.spef)
pictures: $(PICTURES)

.PHONY: synth-slice synth-top floorplan-slice floorplan-top place-slice place-top
synth-slice: $(BUILD)/$(SLICE)/1_synth.v
synth-top: $(BUILD)/$(TOP)/1_synth.v
floorplan-slice: $(BUILD)/$(SLICE)/2_floorplan.odb
floorplan-top: $(BUILD)/$(TOP)/2_floorplan.odb
place-slice: $(BUILD)/$(SLICE)/3_place.odb
place-top: $(BUILD)/$(TOP)/3_place.odb

# Cell count of each unit
# Each level is synthesized again with every unit kept, and its cells are
# grouped into the units, so the counts add up to within a few cells of the
# level's own synthesis.
SIZES_DIR = $(BUILD)/sizes
unit_sizes = echo "sizes: synthesizing $(1) with its units kept"; \
  $(call synth_env,$(1)) OUT_DIR=$(SIZES_DIR) $(UNIT_SIZES) > $(SIZES_DIR)/$(1).log 2>&1 \
    || { tail -5 $(SIZES_DIR)/$(1).log; exit 1; }; \
  flat=$$(awk '$$1 == "cells" { print $$2 }' $(BUILD)/$(1)/reports/synth_summary.txt 2>/dev/null || true); \
  python3 scripts/unit_sizes.py $(SIZES_DIR)/$(1).cells.txt --top $(1) $${flat:+--flat $$flat}

.PHONY: sizes
sizes:
	@mkdir -p $(SIZES_DIR)
	@$(call unit_sizes,$(SLICE))
	@$(call unit_sizes,$(TOP))

# Reference model and test cases
model:
	python3 model/run_model.py

cases:
	python3 model/make_cases.py

# Testbench on the RTL
# Every run of the design description, in the four-state simulator. The models
# in sim/ stand in for the SRAMs and the kit cells that the RTL instantiates.
BENCH_DIR := $(BUILD)/bench
SIM_MODELS ?= $(wildcard sim/*.sv)
bench_json = python3 -c 'import json; bench = json.load(open("design.json"))["bench"]; print($(1))'

# Own runs after the design description's
# The sign-off bench takes twelve runs at most and the design description
# holds twelve, so later cases run only here and in the own checks.
BENCH_OWN_RUNS := +test=paircuts +test=overlap

bench:
	@mkdir -p $(BENCH_DIR)
	@for file in $(RTL_$(TOP)) $(SIM_MODELS) $$($(call bench_json," ".join(bench["files"]))); do \
	  [[ $$file == /* ]] || file=$(CURDIR)/$$file; echo $$file; \
	done > $(BENCH_DIR)/files.f
	@top=$$($(call bench_json,bench["top"])); passed=0; failed=0; \
	while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | tr -d '+' | tr ' =' '_-'); \
	  echo "bench $$name: running"; \
	  if $(call simulate,$(BENCH_DIR)/files.f,$$top,$$plusargs,$(BENCH_DIR)/$$name.log) \
	     && [[ $$(tail -1 $(BENCH_DIR)/$$name.log) == "BENCH PASS" ]]; then \
	    passed=$$((passed + 1)); echo "bench $$name: PASS"; \
	  else \
	    failed=$$((failed + 1)); echo "bench $$name: FAIL"; grep -m 5 -E "ERROR|error" $(BENCH_DIR)/$$name.log || true; \
	  fi; \
	done < <($(call bench_json,chr(10).join(bench["plusargs"]))$(if $(BENCH_OWN_RUNS),; printf '%s\n' $(BENCH_OWN_RUNS))); \
	echo "bench: $$passed passed, $$failed failed"; \
	[[ $$failed == 0 ]]

# Equivalence with the RTL
# The synthesized netlists of both levels, and the placed slice with its scan
# chains held off.
equiv_env = DESIGN=$(1) RTL_FILES='$(RTL_$(1))' LIB_FILES='$(SLOW_LIBS) $(RAM_LIBS_$(1))' \
  BLACKBOXES='$(BLACKBOXES_$(1))' STAGES_DIR=$(BUILD)/$(1)/1_synth_stages THREADS=$(THREADS)

.PHONY: equiv-synth-slice equiv-synth-top equiv-place-slice
equiv: equiv-synth-slice equiv-synth-top equiv-place-slice

equiv-synth-slice: $(BUILD)/$(SLICE)/1_synth.v
	$(call equiv_env,$(SLICE)) NETLIST=$< WORK_DIR=$(BUILD)/$(SLICE)/equiv_synth $(PROVE)

equiv-synth-top: $(BUILD)/$(TOP)/1_synth.v
	$(call equiv_env,$(TOP)) NETLIST=$< WORK_DIR=$(BUILD)/$(TOP)/equiv_synth $(PROVE)

equiv-place-slice: $(BUILD)/$(SLICE)/3_place.odb
	@mkdir -p $(BUILD)/$(SLICE)/logs
	$(call export_netlist,$<,$(BUILD)/$(SLICE)/3_place_equiv.v,$(BUILD)/$(SLICE)/logs/3_place_equiv.log)
	$(call equiv_env,$(SLICE)) NETLIST=$(BUILD)/$(SLICE)/3_place_equiv.v REMOVE_SCAN_OUT=1 \
	  WORK_DIR=$(BUILD)/$(SLICE)/equiv_place $(PROVE)

# Floorplan and scan targets on a placed level
.PHONY: check-floorplan-slice check-floorplan-top
check-floorplan-slice: $(BUILD)/$(SLICE)/3_place.odb
	$(call level_env,$(SLICE)) STAGE_CHECKS= \
	  $(call run_layout,scripts/check_floorplan.tcl,$(BUILD)/$(SLICE)/logs/check_floorplan)

# The top's check runs among the own checks, which must not rebuild a layout,
# so it reads the placed top as it stands.
check-floorplan-top:
	@[[ -f $(BUILD)/$(TOP)/3_place.odb ]] || { echo "check-floorplan-top: no placed $(TOP)"; exit 1; }
	$(call level_env,$(TOP)) STAGE_CHECKS= LAYOUT=$(BUILD)/$(TOP)/3_place.odb \
	  $(call run_layout,scripts/check_floorplan.tcl,$(BUILD)/$(TOP)/logs/check_floorplan)

# Early sign-off checks
# The placed slice, and the top from its synthesized netlist.
.PHONY: early-slice early-top
early: early-slice early-top

early-slice: $(BUILD)/$(SLICE)/3_place.odb
	signoff run -j $(SIGNOFF_JOBS) signoff/$(SLICE).toml --early $(BUILD)/$(SLICE)/3_place.def

early-top: $(BUILD)/$(TOP)/1_synth.v
	signoff run -j $(SIGNOFF_JOBS) signoff/$(TOP).toml --early $<

# Continuous integration
# Each step runs even when an earlier one failed, and the summary counts them.
.PHONY: lock-design-bench-slice lock-design-bench-top
lock-design-bench-slice:
	signoff run -j $(SIGNOFF_JOBS) signoff/$(SLICE).toml --only lock,design,bench,mutants,coverage

lock-design-bench-top:
	signoff run -j $(SIGNOFF_JOBS) signoff/$(TOP).toml --only lock,design,bench,mutants,coverage

# Whole sign-off from a clean checkout
# Both levels to GDS, the slice's views from its routed database, then the
# sign-off command at each level, one at a time, and the project's own checks.
# The checks time the netlists and parasitics of those sign-off runs, because
# the router's own extraction gives other loads (10.5 ps on the worst path of
# run r08). Only the checks get that setting: passed to a sign-off run, it
# would reach the planted faults' copies, which hold no sign-off runs. Every step runs even when an earlier one failed, and the summary
# counts them.
SIGNOFF_STEPS := signoff-slice signoff-top-run check-all
.PHONY: signoff signoff-top-run
# DRC on 188 windows of the top takes most of its run, so it gets more jobs.
TOP_WHOLE_JOBS ?= 12
signoff-top-run: gds-top
	signoff run -j $(TOP_WHOLE_JOBS) signoff/$(TOP).toml

signoff: gds-slice views gds-top extract
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "signoff $$step: running"; \
	  if $(MAKE) --no-print-directory $$step $$([[ $$step == check-all ]] && echo CHECK_SOURCE=signoff || true); then \
	    passed=$$((passed + 1)); echo "signoff $$step: PASS"; \
	  else \
	    failed=$$((failed + 1)); echo "signoff $$step: FAIL"; \
	  fi; \
	done; \
	echo "signoff: $$passed passed, $$failed failed"; \
	[[ $$failed == 0 ]]

# Release run
# From a fresh clone with an empty build folder: the whole sign-off, the
# hand-off views and their arcs against the routed levels, then the release
# bars of each level, one level at a time, each in a folder of its own. Every
# step runs even when an earlier one failed.
RELEASE_DIR = $(BUILD)/release
RELEASE_RUN ?= local
release_bars = signoff run -j $(2) signoff/$(1).toml --release --out $(RELEASE_DIR)/$(1)

.PHONY: release release-slice release-top
release-slice:
	$(call release_bars,$(SLICE),$(SLICE_SIGNOFF_JOBS))

release-top:
	$(call release_bars,$(TOP),$(TOP_WHOLE_JOBS))

release:
	@passed=0; failed=0; \
	for step in signoff handoff handoff-arcs handoff-arcs-fault release-slice release-top; do \
	  echo "release $$step: running at $$(date -u +%H:%M:%S)"; \
	  if $(MAKE) --no-print-directory $$step HANDOFF_RUN=$(RELEASE_RUN); then \
	    passed=$$((passed + 1)); echo "release $$step: PASS at $$(date -u +%H:%M:%S)"; \
	  else \
	    failed=$$((failed + 1)); echo "release $$step: FAIL at $$(date -u +%H:%M:%S)"; \
	  fi; \
	done; \
	echo "release: $$passed passed, $$failed failed"; \
	[[ $$failed == 0 ]]

CI_STEPS := lock-design-bench-slice lock-design-bench-top check-slice-fault check-slice-fault-mutants place-slice \
  check-floorplan-slice equiv-place-slice equiv-synth-top early-slice early-top

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "ci $$step: running"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); echo "ci $$step: PASS"; \
	  else \
	    failed=$$((failed + 1)); echo "ci $$step: FAIL"; \
	  fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	[[ $$failed == 0 ]]

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(addprefix $(BUILD)/,$(LEVELS) bench)
