# The checks of F1 and F2 on release 1.4's RTL

RELEASE_1_4_DIR := $(BUILD)/checks/release_1_4_bench
RELEASE_1_4_PATCH ?= tests/cases/release_1_4_rtl.patch
RELEASE_1_4_RUNS := status_reset clear_dropped ahb
RELEASE_1_4_TIME_LIMIT := 600

# Write the file list and plusargs of one run, then simulate it and keep its exit status
# $(call release_1_4_run,FOLDER,RTL,RUN)
release_1_4_run = mkdir -p $(1)/$(3) && \
  printf '%s\n' tb/cse_ref_pkg.sv $(2) $(wildcard tb/models/*.sv) tb/cse_tb.sv +test=$(3) +period_ns=0.680 \
    > $(1)/$(3)/files.f && \
  echo "release 1.4 bench: $(3) on $(notdir $(1))" && status=0 && \
  { timeout $(RELEASE_1_4_TIME_LIMIT) $(call run_sim,$(1)/$(3)/files.f,cse_tb) > $(1)/$(3)/sim.log 2>&1 || status=$$?; } && \
  echo $$status > $(1)/$(3)/status

.PHONY: check-release-1-4-bench

# Copy rtl/ and patch it back to release 1.4, run the new checks on that copy and on rtl/, and judge both
check-release-1-4-bench:
	@$(call require,release 1.4 bench,$(RELEASE_1_4_PATCH))
	@rm -rf $(RELEASE_1_4_DIR) && mkdir -p $(RELEASE_1_4_DIR)/release_1_4 $(RELEASE_1_4_DIR)/current
	@echo "release 1.4 bench: copying rtl/ and applying $(RELEASE_1_4_PATCH)"
	@cp -r rtl $(RELEASE_1_4_DIR)/release_1_4/rtl
	@patch -p1 -s -d $(RELEASE_1_4_DIR)/release_1_4 < $(RELEASE_1_4_PATCH) || \
	  { echo "check-release-1-4-bench: FAIL, $(RELEASE_1_4_PATCH) does not apply to rtl/"; exit 1; }
	@for run in $(RELEASE_1_4_RUNS); do \
	  $(call release_1_4_run,$(RELEASE_1_4_DIR)/release_1_4,$(RELEASE_1_4_DIR)/release_1_4/rtl/*.sv,$$run); \
	  $(call release_1_4_run,$(RELEASE_1_4_DIR)/current,rtl/*.sv,$$run); \
	done
	@python3 checks/release_1_4_bench/verdict.py --dir $(RELEASE_1_4_DIR)

# Mutants of the lines that base revision 1 changed, each in a copy of rtl/ through every bench run
# until one fails. A list from tests/cases replaces the mutants on the command line.
CHANGED_LINE_MUTANTS ?= tests/cases/changed_line_mutants.json
CHANGED_LINE_DIR := $(BUILD)/checks/changed_line_mutants

.PHONY: check-changed-line-mutants

check-changed-line-mutants:
	@$(call require,changed-line mutants,$(CHANGED_LINE_MUTANTS))
	@python3 checks/release_1_4_bench/mutants.py --mutants $(CHANGED_LINE_MUTANTS) --out $(CHANGED_LINE_DIR) \
	  --simulate '$(call run_sim,FILES,cse_tb)' $(CHANGED_LINE_OPTIONS)

.PHONY: release-1-4-bench-case changed-line-mutants-case changed-line-false-equivalence-case

# A release 1.4 copy that keeps the F2 fix must fail the check for want of the F2 message
release-1-4-bench-case:
	@echo "release-1-4-bench-case: release 1.4 with F2 kept"
	@if $(MAKE) --no-print-directory check-release-1-4-bench \
	    RELEASE_1_4_PATCH=tests/cases/release_1_4_rtl_f2_kept.patch > $(BUILD)/checks/release_1_4_bench_case.log 2>&1; then \
	  tail -5 $(BUILD)/checks/release_1_4_bench_case.log; \
	  echo "release-1-4-bench-case: FAIL, the check passed with F2 kept"; exit 1; fi
	@grep -q 'no F2 failure' $(BUILD)/checks/release_1_4_bench_case.log || \
	  { tail -5 $(BUILD)/checks/release_1_4_bench_case.log; \
	    echo "release-1-4-bench-case: FAIL, the check failed for another reason"; exit 1; }
	@echo "release-1-4-bench-case: PASS, the check failed for want of the F2 message"

# A list that holds a mutant that no run can kill must fail the mutant check
changed-line-mutants-case:
	@echo "changed-line-mutants-case: the list with a surviving mutant"
	@if $(MAKE) --no-print-directory check-changed-line-mutants \
	    CHANGED_LINE_MUTANTS=tests/cases/changed_line_mutants_equivalent.json \
	    > $(BUILD)/checks/changed_line_mutants_case.log 2>&1; then \
	  tail -5 $(BUILD)/checks/changed_line_mutants_case.log; \
	  echo "changed-line-mutants-case: FAIL, the check passed"; exit 1; fi
	@echo "changed-line-mutants-case: PASS, the check failed on the surviving mutant"

# A mutant claimed equivalent whose proof fails must fail the mutant check
changed-line-false-equivalence-case:
	@echo "changed-line-false-equivalence-case: a mutant claimed equivalent that is not"
	@if $(MAKE) --no-print-directory check-changed-line-mutants \
	    CHANGED_LINE_MUTANTS=tests/cases/changed_line_mutants_false_equivalence.json \
	    > $(BUILD)/checks/changed_line_false_equivalence_case.log 2>&1; then \
	  tail -5 $(BUILD)/checks/changed_line_false_equivalence_case.log; \
	  echo "changed-line-false-equivalence-case: FAIL, the check passed"; exit 1; fi
	@echo "changed-line-false-equivalence-case: PASS, the check failed on the false claim"
