# SRAM read timing

# A bound monitor in every SRAM wrapper replaces the read data with a poison
# word in each cycle of the wrapper's own clock except the one after a read,
# X in one pass and a pseudo-random word in the other, and every bench case
# must still give its expected words. The SRAM models cannot show a read datum
# taken after an idle cycle once their clock is gated, because they then hold
# it. A counter in each tap store counts the reads that meet a write, which
# the wrapper sees as plain reads. This file is read before the Makefile sets
# BUILD, so only recipes name it.
SRAM_READS_DIR = $(CHECK_DIR)/sram_reads
SRAM_READS_MONITOR := sim/checks/sram_read_poison.sv
SRAM_READS_POISONS := x random
SRAM_READS_SEED ?= 1
SRAM_READS_FAULTS := tests/faults/sram_read_early_slice.patch tests/faults/sram_read_early_spine.patch

# Another RTL folder can stand in for rtl, such as a copy with changed wrappers.
SRAM_READS_RTL ?= rtl

# Four slices of four tap-store SRAMs, and the metric queue's two
SRAM_READS_EXPECT := --expect sram_256x128=16 --expect sram_256x64=2 --expect tap_store=4

# Cases that must have a read meeting a write in a tap-store SRAM. The
# counter beside the monitor gives each case's count, and any other case may
# read zero.
SRAM_READS_MEETINGS := --meetings paircuts

# Two build threads and the one that simulates, and the seconds a run may take
SRAM_READS_BUILD_THREADS := 2
SRAM_READS_TIMEOUT := 300

# The mismatch case needs the forced slice fault, as in the slice-fault check.
SRAM_READS_FORCED_CASE := mismatch
SRAM_READS_FORCE := tb/slice_fault.sv

# Cases of the bench and its own runs, each named by its +test plusarg, and the forced case
sram_reads_cases = cases="$$($(call bench_json," ".join(bench["plusargs"]))) $(BENCH_OWN_RUNS)"; \
  for plusarg in $$cases; do \
    [[ $$plusarg =~ ^\+test=[a-z0-9_]+$$ ]] || { echo "$(1): bench plusarg $$plusarg is not +test=NAME"; exit 1; }; \
  done; \
  cases="$$(echo $$cases | sed 's/+test=//g') $(SRAM_READS_FORCED_CASE)"; \
  for stimulus in tests/cases/*.stim; do \
    name=$$(basename $$stimulus .stim); \
    [[ " $$cases " == *" $$name "* ]] || { echo "$(1): case $$name is not run"; exit 1; }; \
    [[ -f tests/cases/$$name.dec && -f tests/cases/$$name.sts ]] || { echo "$(1): case $$name lacks its .dec or .sts"; exit 1; }; \
  done

# One pass over every case: $(call sram_reads_pass,NAME,RTL_FOLDER,POISON,OUT_FOLDER)
# POISON is x, random or plain, the last without the monitor. It sets result
# to 0 when every case passes, 1 when some failed and 2 when a run gave no
# verdict, an SRAM was never read or a listed case had no read meeting a write.
sram_reads_pass = rm -rf $(4) && mkdir -p $(4); \
  if [[ $(3) == plain ]]; then monitor=; expect=; meetings=; runs="plain bench"; \
  else monitor=$(abspath $(SRAM_READS_MONITOR)); expect="$(SRAM_READS_EXPECT)"; meetings="$(SRAM_READS_MEETINGS)"; runs="$(3) poison"; fi; \
  for file in $(abspath $(patsubst rtl/%,$(2)/%,$(RTL_$(TOP))) $(SIM_MODELS)) $$monitor $(abspath tb/pucch_rx_tb.sv) \
      $(abspath $(SRAM_READS_FORCE)); do \
    [[ -f $$file ]] || { echo "$(1): $$file is missing" >&2; exit 1; }; echo $$file; \
  done > $(4)/forced.f; \
  grep -v "/$(notdir $(SRAM_READS_FORCE))$$" $(4)/forced.f > $(4)/files.f; \
  echo "$(1): $$runs on $(2), $$(echo $$cases | wc -w) cases"; \
  for case in $$cases; do \
    list=$(4)/files.f; [[ $$case == $(SRAM_READS_FORCED_CASE) ]] && list=$(4)/forced.f; \
    timeout $(SRAM_READS_TIMEOUT) $(call simulate_capped,$$list,pucch_rx_tb,+test=$$case +sram_poison=$(3) \
      +sram_poison_seed=$(SRAM_READS_SEED),$(4)/$$case.log,$(SRAM_READS_BUILD_THREADS)) && status=0 || status=$$?; \
    echo $$status > $(4)/$$case.rc; \
    python3 scripts/sram_reads.py case $(4) $$case --label "$(1) $(3)" $$expect || true; \
  done; \
  python3 scripts/sram_reads.py summary $(4) $$cases --label "$(1) $(3)" $$expect $$meetings && result=0 || result=$$?

.PHONY: check-sram-reads check-sram-reads-fault

check-sram-reads:
	@$(call sram_reads_cases,$@); \
	verdict=PASS; \
	for poison in $(SRAM_READS_POISONS); do \
	  $(call sram_reads_pass,$@,$(SRAM_READS_RTL),$$poison,$(SRAM_READS_DIR)/clean_$$poison); \
	  [[ $$result == 0 ]] || verdict=FAIL; \
	done; \
	if [[ $$verdict == PASS ]]; then \
	  echo "check-sram-reads: PASS, every case gives its words with read data poisoned outside the cycle after each read"; \
	else \
	  echo "check-sram-reads: FAIL"; exit 1; \
	fi

# The check on RTL copies that take a read datum a cycle late must fail
# The clean RTL must pass first, so that the failures come from the patches.
# Each patch is applied to a copy of the RTL. The plain bench runs on the
# copy too, to show whether the SRAM models alone would catch the fault.
check-sram-reads-fault: check-sram-reads
	@$(call sram_reads_cases,$@); \
	caught=0; missed=0; \
	for patch in $(SRAM_READS_FAULTS); do \
	  [[ -f $$patch ]] || { echo "check-sram-reads-fault: $$patch is missing"; exit 1; }; \
	  name=$$(basename $$patch .patch); copy=$(SRAM_READS_DIR)/$$name; \
	  rm -rf $$copy && mkdir -p $$copy/rtl && cp -r $(SRAM_READS_RTL)/. $$copy/rtl/; \
	  echo "check-sram-reads-fault: applying $$patch to a copy of $(SRAM_READS_RTL)"; \
	  patch -s -p1 -d $$copy < $$patch; \
	  $(call sram_reads_pass,$@,$$copy/rtl,plain,$$copy/plain); \
	  [[ $$result != 2 ]] || { echo "check-sram-reads-fault: FAIL, the plain bench gave no verdict on $$name"; exit 1; }; \
	  for poison in $(SRAM_READS_POISONS); do \
	    $(call sram_reads_pass,$@,$$copy/rtl,$$poison,$$copy/$$poison); \
	    if [[ $$result == 1 ]]; then \
	      caught=$$((caught + 1)); echo "check-sram-reads-fault: $$name caught with $$poison poison"; \
	    elif [[ $$result == 0 ]]; then \
	      missed=$$((missed + 1)); echo "check-sram-reads-fault: $$name not caught with $$poison poison"; \
	    else \
	      echo "check-sram-reads-fault: FAIL, a run on $$name gave no verdict"; exit 1; \
	    fi; \
	  done; \
	done; \
	echo "check-sram-reads-fault: $$caught caught, $$missed missed"; \
	[[ $$missed == 0 ]] || { echo "check-sram-reads-fault: FAIL, the check passed a late read"; exit 1; }; \
	echo "check-sram-reads-fault: PASS, the check failed on every late read"

# Both run with the other own checks
CHECK_TARGETS += check-sram-reads check-sram-reads-fault
