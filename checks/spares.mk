# Spare cells

SPARES_DIR := $(BUILD)/checks/spares
SPARES_PLAN := $(BUILD)/cse_tile/slices.tsv

.PHONY: check-spares check-spares-cse_tile check-spares-cse_top spares-case

check-spares: check-spares-cse_tile check-spares-cse_top

# Check the spares of a level's routed layout, or of the layout that CHECK_DEF names
$(addprefix check-spares-,$(LEVELS)): check-spares-%:
	@mkdir -p $(SPARES_DIR)
	@def=$(or $(CHECK_DEF),$(BUILD)/$*/final.def); \
	test -f $$def || { echo "check-spares-$*: FAIL, $$def is missing"; exit 1; }; \
	echo "check-spares-$*: reading $$def"; \
	$(call level_env,$*) CHECK_DEF=$$def SLICE_PLAN=$(SPARES_PLAN) \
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
