# Area and power measures of the top

# This file is read before the Makefile sets BUILD, so the defaults below are
# expanded only in the recipes.

# Placed cells of the top by kind
# PLACED_DIR may name any layout folder of the top, such as a release run's.
PLACED_DIR ?= $(BUILD)/$(TOP)
PLACED_STAGE ?= 6_final
PLACED_LEFS = $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
  asap7sc7p5t_28_R_1x_220121a.lef fakeram_256x64.lef) $(wildcard $(PLACED_DIR)/../$(SLICE)/$(SLICE).lef)

.PHONY: placed-kinds power-groups sizes-kept unit-breakdown
placed-kinds:
	python3 scripts/placed_kinds.py --def $(PLACED_DIR)/$(PLACED_STAGE).def $(addprefix --lef ,$(PLACED_LEFS))

# Power of the top's own instances by group
# POWER_RUNS holds one sign-off run folder of each level.
POWER_RUNS ?= $(BUILD)/signoff
power-groups:
	python3 scripts/power_groups.py --runs $(POWER_RUNS) --top $(TOP) --slice $(SLICE)

# Unit cell counts with the compare-selects and windows kept
# Modules without registers vanish into their parents in the sizes build, so
# a second build keeps these by name.
KEPT_MODULES ?= ml_search_pick ml_search_window
KEPT_SIZES_DIR = $(BUILD)/sizes_kept

sizes-kept:
	@mkdir -p $(KEPT_SIZES_DIR)
	@echo "sizes-kept: synthesizing $(TOP) with $(KEPT_MODULES) kept"
	@$(call synth_env,$(TOP)) OUT_DIR=$(KEPT_SIZES_DIR) KEEP_MODULES='$(KEPT_MODULES)' \
	  $(UNIT_SIZES_KEPT) > $(KEPT_SIZES_DIR)/$(TOP).log 2>&1 \
	  || { tail -5 $(KEPT_SIZES_DIR)/$(TOP).log; exit 1; }
	@python3 scripts/unit_sizes.py $(KEPT_SIZES_DIR)/$(TOP).cells.txt --top $(TOP)

# Registers, clock gates and logic of each large spine unit
unit-breakdown:
	python3 scripts/unit_breakdown.py $(SIZES_DIR)/$(TOP).v --kept $(KEPT_SIZES_DIR)/$(TOP).v

# Global-route congestion over the top's band
# Each overflowed gcell edge of the congestion report is drawn in red over
# the band with its SRAMs, their pin edges in yellow and the placement
# blockages in blue, the brighter the red the more tracks it is over.
CONGESTION_DIR ?= $(BUILD)/$(TOP)
CONGESTION_MAP ?= $(CONGESTION_DIR)/5_1_congestion.png
.PHONY: congestion-map
congestion-map:
	python3 scripts/congestion_map.py --report $(CONGESTION_DIR)/reports/5_1_congestion.rpt \
	  --def $(CONGESTION_DIR)/3_place.def --stamp $(CONGESTION_DIR)/5_1_grt.sha \
	  --routes $(CONGESTION_DIR)/5_1_grt.def --out $(CONGESTION_MAP)

# Power of the slice by unit and group
# POWER_RUN is one whole sign-off run folder of the slice, read with the
# final netlist that it signed off.
POWER_RUN ?= $(BUILD)/signoff/$(SLICE)
POWER_NETLIST ?= $(BUILD)/$(SLICE)/6_final.v
.PHONY: slice-power
slice-power:
	python3 scripts/slice_power.py --run $(POWER_RUN) --netlist $(POWER_NETLIST)
