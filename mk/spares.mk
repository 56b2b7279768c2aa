# Spare cell checks

# The check reads each level's final database, and a variable can point it at
# another one, such as a damaged copy.
SPARES_DIR = $(CHECK_DIR)/spares
SPARES_SLICE_DATABASE ?= $(BUILD)/$(SLICE)/6_final.odb
SPARES_TOP_DATABASE ?= $(BUILD)/$(TOP)/6_final.odb
SPARES_TARGETS := check-spares check-spares-fault-cluster check-spares-fault-float
CHECK_TARGETS += $(SPARES_TARGETS)
$(SPARES_TARGETS): THREADS = $(CHECK_THREADS)
.PHONY: $(SPARES_TARGETS)

# Spare check of one database: $(call spares_session,LEVEL,DATABASE,NAME)
# Only the check's own lines reach the terminal, and the whole run is in the
# log beside its power report.
spares_session = mkdir -p $(SPARES_DIR); \
  $(call level_env,$(1)) STAGE_CHECKS= CORNER=typical LAYOUT=$(2) SPARES_POWER_OUT=$(SPARES_DIR)/$(3)_power.json \
    $(call run_layout,scripts/check_spares.tcl,$(SPARES_DIR)/$(3)) | grep --line-buffered '^check-spares'

# Damaged copy of the slice: $(call spares_damage,SCRIPT,SETTINGS,OUT,NAME)
spares_damage = database=$(SPARES_SLICE_DATABASE); \
  [[ -f $$database ]] || { echo "$(4): FAIL, no database $$database"; exit 1; }; \
  mkdir -p $(SPARES_DIR); \
  echo "$(4): damaging $$database"; \
  $(call level_env,$(SLICE)) $(2) STAGE_CHECKS= DATABASE=$$database DATABASE_OUT=$(3) \
    $(call run_layout,$(1),$(SPARES_DIR)/$(4)) > /dev/null || { tail -5 $(SPARES_DIR)/$(4).log; exit 1; }; \
  grep -E "^(Removing|Disconnecting|Wrote) " $(SPARES_DIR)/$(4).log

# Clusters, tie-offs, reach, share and leakage of both levels
check-spares:
	@passed=0; failed=0; \
	for level in $(SLICE) $(TOP); do \
	  case $$level in $(SLICE)) database=$(SPARES_SLICE_DATABASE);; *) database=$(SPARES_TOP_DATABASE);; esac; \
	  echo "check-spares: $$level from $$database"; \
	  if ( $(call spares_session,$${level},$${database},$${level}) ); then \
	    passed=$$((passed + 1)); \
	  else \
	    echo "check-spares: FAIL $$level, see $(SPARES_DIR)/$${level}.log"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "check-spares: $$passed passed, $$failed failed"; \
	[[ $$failed == 0 ]]

# The check on the slice without one of its clusters must fail
SPARES_FAULT_CLUSTER := 05
spares_no_cluster = $(SPARES_DIR)/$(SLICE)_no_cluster.odb

check-spares-fault-cluster:
	@$(call spares_damage,scripts/faults/drop_spare_cluster.tcl,SPARE_CLUSTER=$(SPARES_FAULT_CLUSTER),$(spares_no_cluster),$@)
	@if ( $(call spares_session,$(SLICE),$(spares_no_cluster),fault_cluster) ); then \
	  echo "check-spares-fault-cluster: FAIL, the check passed the slice without c$(SPARES_FAULT_CLUSTER)"; exit 1; \
	fi
	@grep -q "^check-spares: FAIL .*c$(SPARES_FAULT_CLUSTER)" $(SPARES_DIR)/fault_cluster.log \
	  || { echo "check-spares-fault-cluster: FAIL, the check failed without naming c$(SPARES_FAULT_CLUSTER)"; exit 1; }
	@echo "check-spares-fault-cluster: PASS, the check failed on the slice without c$(SPARES_FAULT_CLUSTER)"

# The check on the slice with one spare input open must fail on that pin
SPARES_FAULT_PIN := spare_c03_sdfh_1/SI
spares_float = $(SPARES_DIR)/$(SLICE)_float.odb

check-spares-fault-float:
	@$(call spares_damage,scripts/faults/float_spare_input.tcl,SPARE_PIN=$(SPARES_FAULT_PIN),$(spares_float),$@)
	@if ( $(call spares_session,$(SLICE),$(spares_float),fault_float) ); then \
	  echo "check-spares-fault-float: FAIL, the check passed the slice with $(SPARES_FAULT_PIN) open"; exit 1; \
	fi
	@grep -q "^check-spares: FAIL .*$(SPARES_FAULT_PIN) floats" $(SPARES_DIR)/fault_float.log \
	  || { echo "check-spares-fault-float: FAIL, the check failed without naming $(SPARES_FAULT_PIN)"; exit 1; }
	@echo "check-spares-fault-float: PASS, the check failed on the slice with $(SPARES_FAULT_PIN) open"
