# Slice output words against a release

# Every case of tests/cases runs on the top RTL with a recorder bound into
# each slice, once on the design and once on the RTL of a release, and every
# partial-metric word of every slice must come out in the same cycle with the
# same value in both. The bench checks only decisions and status words, so
# it passes some cases whose slice words have changed. A counter in each
# slice's ingress also counts the sent RB-symbols cut short and followed at
# once by a coherent first symbol. This file is read before the Makefile sets
# BUILD, so only recipes name it.
SLICE_WORDS_DIR = $(CHECK_DIR)/slice_words
WORDS_RELEASE ?= 980cadc
SLICE_WORDS_RECORDER := sim/checks/slice_words.sv
SLICE_WORDS_FAULT := tests/faults/slice_send_slip.patch
SLICE_WORDS_SLICES := 4
SLICE_WORDS_SHOW ?= 10

# Cases that must cut a sent RB-symbol ahead of a first symbol. Any other
# case may count zero.
SLICE_WORDS_JOINS := --joins paircuts

# Cases whose decisions the release's spine gives otherwise
# The slot entry check rejects entries whose users' windows meet since
# release 1.5, and these cases hold such entries, so the release's bench fails
# on them. Their slice words must still match.
SLICE_WORDS_SPINE_CHANGED := --spine-changed basic --spine-changed framing --spine-changed overlap

# Two build threads and the one that simulates
SLICE_WORDS_BUILD_THREADS := 2
SLICE_WORDS_TIMEOUT := 300

# Every case of tests/cases, and every bench run among them
# The mismatch case runs without the slice fault that its expected words
# assume, so its bench fails in both passes and only its words count.
slice_words_cases = cases=; \
  for stimulus in tests/cases/*.stim; do \
    [[ -f $$stimulus ]] || { echo "$(1): no case in tests/cases"; exit 1; }; \
    name=$$(basename $$stimulus .stim); \
    [[ -f tests/cases/$$name.dec && -f tests/cases/$$name.sts ]] || { echo "$(1): case $$name lacks its .dec or .sts"; exit 1; }; \
    cases="$$cases $$name"; \
  done; \
  plusargs=$$($(call bench_json," ".join(bench["plusargs"]))); \
  for plusarg in $$plusargs; do \
    [[ " $$cases " == *" $${plusarg\#+test=} "* ]] || { echo "$(1): bench run $$plusarg has no case in tests/cases"; exit 1; }; \
  done

# Extract the release's RTL, package included, as its design description lists it
# $(call slice_words_release,NAME,FOLDER)
slice_words_release = echo "$(1): extracting the RTL of $(WORDS_RELEASE) into $(2)"; \
  git rev-parse -q --verify '$(WORDS_RELEASE)^{commit}' > /dev/null \
    || { echo "$(1): $(WORDS_RELEASE) is no commit of this repository"; exit 1; }; \
  rm -rf $(2) && mkdir -p $(2); \
  files=$$(git show $(WORDS_RELEASE):design.json | python3 -c 'import json, sys; print(" ".join(json.load(sys.stdin)["files"]))'); \
  for file in $$files; do \
    mkdir -p $(2)/$$(dirname $$file); \
    git show $(WORDS_RELEASE):$$file > $(2)/$$file; \
    echo $(abspath $(2))/$$file; \
  done > $(2)/rtl.f; \
  grep -q '/rtl/pucch_pkg.sv$$' $(2)/rtl.f || { echo "$(1): the release lists no rtl/pucch_pkg.sv"; exit 1; }; \
  git diff --quiet $(WORDS_RELEASE) -- $(SIM_MODELS) tb/pucch_rx_tb.sv \
    || echo "$(1): note that the bench or the simulation models changed since $(WORDS_RELEASE), both passes use today's"

# RTL files of the design in an RTL folder: $(call slice_words_design,FOLDER,RTL_FOLDER)
slice_words_design = rm -rf $(1) && mkdir -p $(1); \
  printf '%s\n' $(abspath $(patsubst rtl/%,$(2)/%,$(RTL_$(TOP)))) > $(1)/rtl.f

# One pass over every case: $(call slice_words_pass,NAME,LABEL,FOLDER)
# FOLDER holds rtl.f, and each case leaves its log and exit status there.
slice_words_pass = [[ -s $(3)/rtl.f ]] || { echo "$(1): $(3)/rtl.f is missing or empty"; exit 1; }; \
  for file in $$(< $(3)/rtl.f) $(abspath $(SIM_MODELS) $(SLICE_WORDS_RECORDER) tb/pucch_rx_tb.sv); do \
    [[ -f $$file ]] || { echo "$(1): $$file is missing" >&2; exit 1; }; echo $$file; \
  done > $(3)/files.f; \
  echo "$(1): $(2) on $$(wc -l < $(3)/rtl.f) RTL files, $$(echo $$cases | wc -w) cases"; \
  for case in $$cases; do \
    rm -f $(3)/$$case.log $(3)/$$case.rc; \
    timeout $(SLICE_WORDS_TIMEOUT) $(call simulate_capped,$(3)/files.f,pucch_rx_tb,+test=$$case,$(3)/$$case.log,$(SLICE_WORDS_BUILD_THREADS)) \
      && status=0 || status=$$?; \
    echo $$status > $(3)/$$case.rc; \
    python3 scripts/slice_words.py record $(3) $$case --label "$(1) $(2)" --slices $(SLICE_WORDS_SLICES) || true; \
  done

# Words of two passes: $(call slice_words_compare,NAME,REFERENCE,DESIGN)
# It sets result to 0 when every word matches, 1 when some differ and 2 when
# a run gave no words to compare or a listed case cut no sent RB-symbol
# ahead of a first symbol.
slice_words_compare = python3 scripts/slice_words.py compare --label "$(1)" --slices $(SLICE_WORDS_SLICES) \
  --reference $(2) --reference-name $(WORDS_RELEASE) --design $(3) --show $(SLICE_WORDS_SHOW) \
  $(SLICE_WORDS_JOINS) $(SLICE_WORDS_SPINE_CHANGED) $$cases \
  && result=0 || result=$$?

.PHONY: check-slice-words check-slice-words-fault

check-slice-words:
	@$(call slice_words_cases,$@); \
	$(call slice_words_release,$@,$(SLICE_WORDS_DIR)/release); \
	$(call slice_words_design,$(SLICE_WORDS_DIR)/design,rtl); \
	$(call slice_words_pass,$@,release $(WORDS_RELEASE),$(SLICE_WORDS_DIR)/release); \
	$(call slice_words_pass,$@,design,$(SLICE_WORDS_DIR)/design); \
	$(call slice_words_compare,$@,$(SLICE_WORDS_DIR)/release,$(SLICE_WORDS_DIR)/design); \
	if [[ $$result == 0 ]]; then \
	  echo "check-slice-words: PASS, every slice word of every case matches $(WORDS_RELEASE) in cycle and value"; \
	elif [[ $$result == 1 ]]; then \
	  echo "check-slice-words: FAIL, slice words differ from $(WORDS_RELEASE)"; exit 1; \
	else \
	  echo "check-slice-words: FAIL, a run gave no words to compare or a listed case cut no sent RB-symbol ahead of a first symbol"; exit 1; \
	fi

# The check on an RTL copy whose cross gates take the wrong send bit must fail
# A clean copy runs first and must pass, so the failure comes from the patch.
check-slice-words-fault:
	@$(call slice_words_cases,$@); \
	[[ -f $(SLICE_WORDS_FAULT) ]] || { echo "$@: $(SLICE_WORDS_FAULT) is missing"; exit 1; }; \
	$(call slice_words_release,$@,$(SLICE_WORDS_DIR)/release); \
	for copy in clean slip; do \
	  rm -rf $(SLICE_WORDS_DIR)/$$copy && mkdir -p $(SLICE_WORDS_DIR)/$$copy/rtl && cp -r rtl/. $(SLICE_WORDS_DIR)/$$copy/rtl/; \
	done; \
	echo "$@: applying $(SLICE_WORDS_FAULT) to a copy of the RTL"; \
	patch -s -p1 -d $(SLICE_WORDS_DIR)/slip < $(SLICE_WORDS_FAULT); \
	if diff -rq $(SLICE_WORDS_DIR)/clean/rtl $(SLICE_WORDS_DIR)/slip/rtl > /dev/null; then \
	  echo "$@: the patch changed nothing"; exit 1; \
	fi; \
	diff -r $(SLICE_WORDS_DIR)/clean/rtl $(SLICE_WORDS_DIR)/slip/rtl | grep '^[<>]' | sed 's/^/  /' || true; \
	$(call slice_words_pass,$@,release $(WORDS_RELEASE),$(SLICE_WORDS_DIR)/release); \
	$(call slice_words_design,$(SLICE_WORDS_DIR)/clean/words,$(SLICE_WORDS_DIR)/clean/rtl); \
	$(call slice_words_pass,$@,clean copy,$(SLICE_WORDS_DIR)/clean/words); \
	$(call slice_words_compare,$@ clean,$(SLICE_WORDS_DIR)/release,$(SLICE_WORDS_DIR)/clean/words); \
	[[ $$result == 0 ]] || { echo "$@: FAIL, the clean copy does not pass"; exit 1; }; \
	$(call slice_words_design,$(SLICE_WORDS_DIR)/slip/words,$(SLICE_WORDS_DIR)/slip/rtl); \
	$(call slice_words_pass,$@,slipped copy,$(SLICE_WORDS_DIR)/slip/words); \
	$(call slice_words_compare,$@ slip,$(SLICE_WORDS_DIR)/release,$(SLICE_WORDS_DIR)/slip/words); \
	if [[ $$result == 1 ]]; then \
	  echo "$@: PASS, the check failed on the slipped send bit and passed the clean copy"; \
	elif [[ $$result == 0 ]]; then \
	  echo "$@: FAIL, the check passed the slipped send bit"; exit 1; \
	else \
	  echo "$@: FAIL, a run on the slipped copy gave no words to compare"; exit 1; \
	fi

# Both run with the other own checks
CHECK_TARGETS += check-slice-words check-slice-words-fault
