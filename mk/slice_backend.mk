# Slice back end

# This file is read before the Makefile sets BUILD, so its targets are
# patterns whose stem is the build folder, and only recipes name the
# Makefile's variables.

SLICE_BACKEND_COMMON = flow/libraries.tcl flow/settings_slice.tcl $(SDC_DEPS_pucch_slice) tools/stage.tcl
slice_backend_env = $(call level_env,pucch_slice) STAGE_CHECKS='$(1)'
SLICE_CTS_CHECKS := placement power_grid clocked timed
SLICE_GRT_CHECKS := placement power_grid clocked timed
SLICE_DRT_CHECKS := routed route_violations
SLICE_FINAL_CHECKS := placement power_grid routed route_violations clocked timed

# Clock tree and repair
%/pucch_slice/4_cts.sha: %/pucch_slice/3_place.odb FORCE
	$(call stamp,$< flow/cts.tcl $(SLICE_BACKEND_COMMON),$(call slice_backend_env,$(SLICE_CTS_CHECKS)) \
	  $(call run_backend,flow/cts.tcl,$(@D)/logs/4_cts))

%/pucch_slice/4_cts.odb: %/pucch_slice/4_cts.sha
	@echo "== clock tree of pucch_slice"
	@mkdir -p $(@D)/logs
	$(call slice_backend_env,$(SLICE_CTS_CHECKS)) $(call run_backend,flow/cts.tcl,$(@D)/logs/4_cts)

# Global routing and repair
%/pucch_slice/5_1_grt.sha: %/pucch_slice/4_cts.odb FORCE
	$(call stamp,$< flow/route.tcl $(SLICE_BACKEND_COMMON),$(call slice_backend_env,$(SLICE_GRT_CHECKS)) ROUTE_STEP=global \
	  $(call run_backend,flow/route.tcl,$(@D)/logs/5_1_grt))

%/pucch_slice/5_1_grt.odb: %/pucch_slice/5_1_grt.sha
	@echo "== global routing of pucch_slice"
	@mkdir -p $(@D)/logs
	$(call slice_backend_env,$(SLICE_GRT_CHECKS)) ROUTE_STEP=global $(call run_backend,flow/route.tcl,$(@D)/logs/5_1_grt)

# Detailed routing
%/pucch_slice/5_2_route.sha: %/pucch_slice/5_1_grt.odb FORCE
	$(call stamp,$< flow/route.tcl $(SLICE_BACKEND_COMMON),$(call slice_backend_env,$(SLICE_DRT_CHECKS)) ROUTE_STEP=detailed \
	  $(call run_backend,flow/route.tcl,$(@D)/logs/5_2_route))

%/pucch_slice/5_2_route.odb: %/pucch_slice/5_2_route.sha
	@echo "== detailed routing of pucch_slice"
	@mkdir -p $(@D)/logs
	$(call slice_backend_env,$(SLICE_DRT_CHECKS)) ROUTE_STEP=detailed $(call run_backend,flow/route.tcl,$(@D)/logs/5_2_route)

# Clock ECO on the routed slice
%/pucch_slice/5_3_eco.sha: %/pucch_slice/5_2_route.odb FORCE
	$(call stamp,$< flow/eco.tcl flow/via_resistance.tcl $(SLICE_BACKEND_COMMON),$(call slice_backend_env,$(SLICE_DRT_CHECKS)) \
	  $(call run_backend,flow/eco.tcl,$(@D)/logs/5_3_eco))

%/pucch_slice/5_3_eco.odb: %/pucch_slice/5_3_eco.sha
	@echo "== clock ECO of pucch_slice"
	@mkdir -p $(@D)/logs
	$(call slice_backend_env,$(SLICE_DRT_CHECKS)) $(call run_backend,flow/eco.tcl,$(@D)/logs/5_3_eco)

# Fill, final database, netlist, parasitics and constraints
%/pucch_slice/6_final.sha: %/pucch_slice/5_3_eco.odb FORCE
	$(call stamp,$< flow/finish.tcl $(SLICE_BACKEND_COMMON),$(call slice_backend_env,$(SLICE_FINAL_CHECKS)) ROUTED_STAGE=5_3_eco \
	  $(call run_backend,flow/finish.tcl,$(@D)/logs/6_final))

%/pucch_slice/6_final.odb: %/pucch_slice/6_final.sha
	@echo "== final database of pucch_slice"
	@mkdir -p $(@D)/logs
	$(call slice_backend_env,$(SLICE_FINAL_CHECKS)) ROUTED_STAGE=5_3_eco $(call run_backend,flow/finish.tcl,$(@D)/logs/6_final)

# Merged layout
# The platform has no layout for the SRAM, so it stays an empty cell that
# sign-off takes as a black box.
SLICE_LEFS = $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef fakeram_256x128.lef)
SLICE_CELL_GDS = $(foreach flavour,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
merge_slice = python3 flow/gds_merge.py --def $(1) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
  $(addprefix --lef ,$(SLICE_LEFS)) $(addprefix --gds ,$(SLICE_CELL_GDS)) --black-box 'fakeram_*' --out $(2)

%/pucch_slice/6_final.gds.sha: %/pucch_slice/6_final.odb FORCE
	$(call stamp,$*/pucch_slice/6_final.def flow/gds_merge.py,$(call merge_slice,$*/pucch_slice/6_final.def,$(@D)/6_final.gds))

%/pucch_slice/6_final.gds: %/pucch_slice/6_final.gds.sha
	@echo "== layout of pucch_slice"
	$(call merge_slice,$(@D)/6_final.def,$@) 2>&1 | tee $(@D)/logs/6_final_gds.log

# Picture of the routed slice
%/pucch_slice/6_final.png: %/pucch_slice/6_final.odb
	$(call level_env,pucch_slice) DEF_FILE=$(@D)/6_final.def PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash -log $(@D)/logs/6_final_picture.log flow/picture.tcl

# Slice targets
.PHONY: cts-slice route-slice eco-slice final-slice gds-slice signoff-slice
cts-slice: $$(BUILD)/pucch_slice/4_cts.odb
route-slice: $$(BUILD)/pucch_slice/5_2_route.odb
eco-slice: $$(BUILD)/pucch_slice/5_3_eco.odb
final-slice: $$(BUILD)/pucch_slice/6_final.odb
gds-slice: $$(BUILD)/pucch_slice/6_final.gds

# Whole sign-off of the slice
# A whole run takes tens of gigabytes. Eight jobs ran beside other work in 20 min.
SLICE_SIGNOFF_JOBS ?= 8
signoff-slice: gds-slice
	signoff run -j $(SLICE_SIGNOFF_JOBS) signoff/pucch_slice.toml
