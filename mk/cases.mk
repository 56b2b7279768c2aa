# Bench cases against a release

# This file is read before the Makefile sets BUILD, so only recipes name it.
CASES_RELEASE ?= 07f2091
CASES_BASELINE = $(BUILD)/cases_baseline
CASES_FAULT = $(BUILD)/cases_fault
CASE_CHANGES := tests/case_changes.txt
compare_cases = python3 scripts/compare_cases.py --baseline $(CASES_BASELINE) \
  --baseline-package $(CASES_BASELINE)/pucch_pkg.sv --changes $(CASE_CHANGES) --cases $(1)

# The fault check alters the first decision of this case. A case with no listed
# change is held to the release, and one whose words changed on purpose to a
# fresh generation of its run, and either must catch the altered word and edge.
# Every case of release 1.4 changed with the slot entry check's window rule, so
# this one is held to the generator.
CASES_FAULT_CASE ?= basic

.PHONY: cases-baseline check-cases check-cases-fault

# Extract the release's cases and package
cases-baseline:
	@echo "cases-baseline: extracting tests/cases and the package at $(CASES_RELEASE)"
	@rm -rf $(CASES_BASELINE) && mkdir -p $(CASES_BASELINE)
	@git show $(CASES_RELEASE):rtl/pucch_pkg.sv > $(CASES_BASELINE)/pucch_pkg.sv
	@for file in $$(git ls-tree --name-only $(CASES_RELEASE) tests/cases/); do \
	  git show $(CASES_RELEASE):$$file > $(CASES_BASELINE)/$${file##*/}; \
	done
	@echo "cases-baseline: $$(ls $(CASES_BASELINE) | wc -l) files in $(CASES_BASELINE)"

# Compare the cases with the release
check-cases: cases-baseline
	@if [[ -f $(CASE_CHANGES) ]] && ! { git ls-files --error-unmatch $(CASE_CHANGES) && git diff --quiet HEAD -- $(CASE_CHANGES); } > /dev/null 2>&1; then \
	  echo "check-cases: note that $(CASE_CHANGES) holds changes that are not committed"; \
	fi
	@$(call compare_cases,tests/cases)

# Each faulty copy must fail, and the clean copy must pass first, so that
# the failures come from the faults alone.
check-cases-fault: cases-baseline
	@rm -rf $(CASES_FAULT) && mkdir -p $(CASES_FAULT)
	@for copy in clean word edge; do cp -r tests/cases $(CASES_FAULT)/$$copy; done
	@echo "check-cases-fault: flipping bit 0 of the first decision word of $(CASES_FAULT_CASE)"
	@awk -v digits=0123456789abcdef '!done && !/^#/ { \
	    last = index(digits, substr($$1, 16, 1)) - 1; \
	    $$1 = substr($$1, 1, 15) substr(digits, last + 2 - 2 * (last % 2), 1); done = 1 } { print }' \
	  tests/cases/$(CASES_FAULT_CASE).dec > $(CASES_FAULT)/word/$(CASES_FAULT_CASE).dec
	@echo "check-cases-fault: moving the first decision edge of $(CASES_FAULT_CASE) one edge early"
	@awk '!done && !/^#/ { $$2 = $$2 - 1; done = 1 } { print }' \
	  tests/cases/$(CASES_FAULT_CASE).dec > $(CASES_FAULT)/edge/$(CASES_FAULT_CASE).dec
	@for copy in word edge; do \
	  echo "check-cases-fault: $$copy differs from tests/cases in"; \
	  diff tests/cases/$(CASES_FAULT_CASE).dec $(CASES_FAULT)/$$copy/$(CASES_FAULT_CASE).dec | sed 's/^/  /' || true; \
	done
	@caught=0; missed=0; \
	echo "check-cases-fault: clean copy"; \
	$(call compare_cases,$(CASES_FAULT)/clean) > $(CASES_FAULT)/clean.log \
	  || { tail -20 $(CASES_FAULT)/clean.log; echo "check-cases-fault: FAIL, the clean copy fails"; exit 1; }; \
	tail -1 $(CASES_FAULT)/clean.log; \
	for copy in word edge; do \
	  echo "check-cases-fault: $$copy fault"; \
	  expected=$$([[ $$copy == word ]] && echo "decision words differ" || echo "edges (not moved by|differ from)"); \
	  $(call compare_cases,$(CASES_FAULT)/$$copy) > $(CASES_FAULT)/$$copy.log && result=0 || result=$$?; \
	  grep -E "^(case \S+ +FAIL|  \S+: |compare-cases: FAIL)" $(CASES_FAULT)/$$copy.log || true; \
	  if [[ $$result != 0 ]] && grep -qE "^  $(CASES_FAULT_CASE): .*$$expected" $(CASES_FAULT)/$$copy.log; then \
	    caught=$$((caught + 1)); \
	  else \
	    missed=$$((missed + 1)); echo "check-cases-fault: $$copy fault not caught as $$expected"; \
	  fi; \
	done; \
	echo "check-cases-fault: $$caught caught, $$missed missed"; \
	[[ $$missed == 0 ]]
