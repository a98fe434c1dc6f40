# Spare cells

SPARES_DIR := $(BUILD)/checks/spares
SPARES_PLAN := $(BUILD)/cse_tile/slices.tsv
SPARES_USED ?=

.PHONY: check-spares check-spares-cse_tile check-spares-cse_top spares-case spares-used-case

check-spares: check-spares-cse_tile check-spares-cse_top

# Check the spares of a level's routed layout, or of the layout that CHECK_DEF names
# SPARES_USED names the list of spares that a metal change uses, and is set for a changed layout alone.
$(addprefix check-spares-,$(LEVELS)): check-spares-%:
	@mkdir -p $(SPARES_DIR)
	@def=$(or $(CHECK_DEF),$(BUILD)/$*/final.def); \
	test -f $$def || { echo "check-spares-$*: FAIL, $$def is missing"; exit 1; }; \
	echo "check-spares-$*: reading $$def"; \
	$(call level_env,$*) CHECK_DEF=$$def SLICE_PLAN=$(SPARES_PLAN) SPARES_USED=$(SPARES_USED) \
	  $(call run_pnr,checks/spares/spares_check.tcl,/dev/stdout) | \
	  tee $(SPARES_DIR)/$*.$$(basename $$def .def).log | grep --line-buffered -E '^(check|Error)' || \
	  { grep -q '^check-spares-$*: FAIL' $(SPARES_DIR)/$*.$$(basename $$def .def).log || \
	    echo "check-spares-$*: FAIL, the check stopped before its verdict"; exit 1; }

# Move one tile cluster into a slice column and wire a spare's output into the logic, which must fail
spares-case:
	@mkdir -p $(SPARES_DIR)
	@echo "spares-case: spares check on the final tile with one cluster moved and one spare wired"
	@if $(call level_env,cse_tile) CHECK_DEF=$(BUILD)/cse_tile/final.def SLICE_PLAN=$(SPARES_PLAN) \
	    SPARES_EDIT=tests/cases/spare_cluster_moved.tcl \
	    $(call run_pnr,checks/spares/spares_check.tcl,$(SPARES_DIR)/case.log); then \
	  echo "spares-case: FAIL, the check passed on the bad layout"; exit 1; fi
	@grep -E '^(spare_cluster_moved|check)' $(SPARES_DIR)/case.log | cut -c1-200
	@grep -q '^check: FAIL placement: .* in slice column' $(SPARES_DIR)/case.log && \
	  grep -q '^check: FAIL wiring: .* drives ' $(SPARES_DIR)/case.log && \
	  echo "spares-case: PASS, the check failed on the moved cluster and the wired spare" || \
	  { tail -5 $(SPARES_DIR)/case.log; echo "spares-case: FAIL, the check failed for another cause"; exit 1; }

# Check the trial metal change against its list of used spares, which is empty, with one spare's input
# wired into the logic and with an unused gate added to the list. Both must fail on the list, and the first
# on the spare's wiring too. Items that fail on the trial's own run as well are no part of the case, so each
# case must fail on exactly those items and its own.
SPARES_CASE_DIR := $(SPARES_DIR)/cases
SPARES_USED_CASES := unlisted added
SPARES_USED_EDIT_unlisted := tests/cases/spare_input_wired.tcl
SPARES_USED_LIST_unlisted :=
SPARES_USED_FAULT_unlisted := spare_[a-z0-9]*_nand2_0 is used but not listed
SPARES_USED_ITEMS_unlisted := used wiring
SPARES_USED_EDIT_added :=
SPARES_USED_LIST_added := --add spare_c00_nand2_1 NAND2x1_ASAP7_75t_R 421.47 244.62
SPARES_USED_FAULT_added := spare_c00_nand2_1 is listed but unused
SPARES_USED_ITEMS_added := used
spares_failed_items = grep -o '^check: FAIL [a-z_]*' $(1) | cut -d' ' -f3 | sort -u

# $(1) case
spares_used_run = echo "spares-used-case: spares check on the trial metal change with the $(1) case"; \
  python3 tests/cases/spares_used_list.py $(TRIAL_DIR)/reports/eco.spares.rpt $(SPARES_CASE_DIR)/$(1).rpt \
    $(SPARES_USED_LIST_$(1)) || exit 1; \
  if $(call level_env,cse_top) CHECK_DEF=$(TRIAL_DIR)/final.def SLICE_PLAN=$(SPARES_PLAN) SPARES_EDIT=$(SPARES_USED_EDIT_$(1)) \
      SPARES_USED=$(SPARES_CASE_DIR)/$(1).rpt $(call run_pnr,checks/spares/spares_check.tcl,$(SPARES_CASE_DIR)/$(1).log); then \
    echo "spares-used-case: FAIL, the check passed with the $(1) case"; exit 1; fi; \
  grep -E '^(spare_input_wired|check(: FAIL|-spares))' $(SPARES_CASE_DIR)/$(1).log | cut -c1-200; \
  expected=$$( { $(call spares_failed_items,$(SPARES_CASE_DIR)/reference.log); printf '%s\n' $(SPARES_USED_ITEMS_$(1)); } | sort -u); \
  grep -q '^check: FAIL used: .*$(SPARES_USED_FAULT_$(1))' $(SPARES_CASE_DIR)/$(1).log && \
    test "$$($(call spares_failed_items,$(SPARES_CASE_DIR)/$(1).log))" = "$$expected" || \
    { tail -5 $(SPARES_CASE_DIR)/$(1).log; echo "spares-used-case: FAIL, the check failed on the $(1) case for another cause"; exit 1; };

spares-used-case:
	@$(call require,spares-used-case,$(TRIAL_DIR)/final.def $(TRIAL_DIR)/reports/eco.spares.rpt)
	@mkdir -p $(SPARES_CASE_DIR)
	@echo "spares-used-case: spares check on the trial metal change with its own list"
	@$(call level_env,cse_top) CHECK_DEF=$(TRIAL_DIR)/final.def SLICE_PLAN=$(SPARES_PLAN) SPARES_USED=$(TRIAL_DIR)/reports/eco.spares.rpt \
	  $(call run_pnr,checks/spares/spares_check.tcl,$(SPARES_CASE_DIR)/reference.log) || \
	  echo "spares-used-case: the trial's own run fails on: $$($(call spares_failed_items,$(SPARES_CASE_DIR)/reference.log) | tr '\n' ' ')"
	@grep -q '^check-spares-cse_top: ' $(SPARES_CASE_DIR)/reference.log || \
	  { echo "spares-used-case: FAIL, the trial's own run stopped before its verdict"; exit 1; }
	@$(foreach case,$(SPARES_USED_CASES),$(call spares_used_run,$(case)))
	@echo "spares-used-case: PASS, the check failed on the spare used but not listed and on the list with an unused gate"
