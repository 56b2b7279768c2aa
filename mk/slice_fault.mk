# Fault injection at the slice boundary

# The bench with tb/slice_fault.sv bound into it forces one partial-metric
# word of slice 1 in two RB-symbols, and the mismatch case expects code 6 for
# both. The same case without the force must fail, which shows that the case
# depends on the fault. The sign-off bench may not reach inside the design,
# so this check runs outside it.
slice_fault_files = $(RTL_$(TOP)) $(SIM_MODELS) tb/pucch_rx_tb.sv
SLICE_FAULT_TARGETS := check-slice-fault

.PHONY: check-slice-fault
check-slice-fault:
	@passed=0; failed=0; \
	$(call check_sim,slice_fault,$(slice_fault_files) tb/slice_fault.sv,pucch_rx_tb,+test=mismatch,BENCH); \
	if [[ $$passed == 1 ]]; then \
	  echo "check-slice-fault: forced run passed, running the case without the force"; \
	  $(call check_sim,slice_fault_unforced,$(slice_fault_files),pucch_rx_tb,+test=mismatch,BENCH); \
	  if [[ $$passed == 2 ]]; then \
	    echo "check-slice-fault: FAIL, the case passed without the force"; exit 1; \
	  fi; \
	  echo "check-slice-fault: PASS, code 6 seen for both forced RB-symbols"; \
	else \
	  echo "check-slice-fault: FAIL, the forced run failed"; exit 1; \
	fi

# The slice-fault check on the two mutants that the bench cannot reach
# Each patch is applied to a copy of the RTL, and the forced run must fail.
SLICE_FAULT_MUTANTS := tests/faults/mutant_egress_tail.patch tests/faults/mutant_sum_mismatch.patch
SLICE_FAULT_TARGETS += check-slice-fault-mutants
slice_fault_mutant_files = $(addprefix $(CHECK_DIR)/mutant/,$(RTL_$(TOP))) $(SIM_MODELS) tb/pucch_rx_tb.sv \
  tb/slice_fault.sv

.PHONY: check-slice-fault-mutants
check-slice-fault-mutants:
	@caught=0; missed=0; \
	for patch in $(SLICE_FAULT_MUTANTS); do \
	  rm -rf $(CHECK_DIR)/mutant && mkdir -p $(CHECK_DIR)/mutant && cp -r rtl $(CHECK_DIR)/mutant/; \
	  echo "check-slice-fault-mutants: applying $$patch to a copy of the RTL"; \
	  patch -s -p1 -d $(CHECK_DIR)/mutant < $$patch; \
	  passed=0; failed=0; \
	  $(call check_sim,slice_fault_$$(basename $$patch .patch),$(slice_fault_mutant_files),pucch_rx_tb,+test=mismatch,BENCH); \
	  if [[ $$failed == 1 ]]; then caught=$$((caught + 1)); else missed=$$((missed + 1)); \
	    echo "check-slice-fault-mutants: $$patch not caught"; fi; \
	done; \
	echo "check-slice-fault-mutants: $$caught caught, $$missed missed"; \
	[[ $$missed == 0 ]]

CHECK_TARGETS += $(SLICE_FAULT_TARGETS)
