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

# Check metal revision 2 against its list of used spares with the flop left out, and with an unused
# gate added. Both must fail on the list, and the first on the flop's wiring too.
SPARES_CASE_DIR := $(SPARES_DIR)/cases
SPARES_USED_CASES := dropped added
SPARES_USED_EDIT_dropped := --drop spare_south03_flop_0
SPARES_USED_FAULT_dropped := spare_south03_flop_0 is used but not listed
SPARES_USED_FAILED_dropped := 2
SPARES_USED_EDIT_added := --add spare_south03_nand2_1 NAND2x1_ASAP7_75t_R 112.48 6.75
SPARES_USED_FAULT_added := spare_south03_nand2_1 is listed but unused
SPARES_USED_FAILED_added := 1

# $(1) case
spares_used_run = echo "spares-used-case: spares check on metal revision 2 with the $(1) list"; \
  python3 tests/cases/spares_used_list.py $(M2_DIR)/reports/eco.spares.rpt $(SPARES_CASE_DIR)/$(1).rpt \
    $(SPARES_USED_EDIT_$(1)) || exit 1; \
  if $(call level_env,cse_top) CHECK_DEF=$(M2_DIR)/final.def SLICE_PLAN=$(SPARES_PLAN) \
      SPARES_USED=$(SPARES_CASE_DIR)/$(1).rpt $(call run_pnr,checks/spares/spares_check.tcl,$(SPARES_CASE_DIR)/$(1).log); then \
    echo "spares-used-case: FAIL, the check passed with the $(1) list"; exit 1; fi; \
  grep -E '^check(: FAIL|-spares)' $(SPARES_CASE_DIR)/$(1).log | cut -c1-200; \
  grep -q '^check: FAIL used: .*$(SPARES_USED_FAULT_$(1))' $(SPARES_CASE_DIR)/$(1).log && \
    grep -q '^check-spares-cse_top: FAIL ([0-9]* passed, $(SPARES_USED_FAILED_$(1)) failed)' $(SPARES_CASE_DIR)/$(1).log || \
    { tail -5 $(SPARES_CASE_DIR)/$(1).log; echo "spares-used-case: FAIL, the check failed on the $(1) list for another cause"; exit 1; };

spares-used-case:
	@$(call require,spares-used-case,$(M2_DIR)/final.def $(M2_DIR)/reports/eco.spares.rpt)
	@mkdir -p $(SPARES_CASE_DIR)
	@$(foreach case,$(SPARES_USED_CASES),$(call spares_used_run,$(case)))
	@echo "spares-used-case: PASS, the check failed on the list without the used flop and on the list with an unused gate"
