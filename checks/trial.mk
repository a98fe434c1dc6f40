# Own checks on the trial metal change

# Each check runs by its own target on the trial's layout and keeps its results under
# build/cse_top_trial/checks, so that those of the base stay as they are. The trial has no views, so the
# checks that read a netlist or parasitics are left to the base, and its timing is the endpoint
# comparison of its final stage.
TRIAL_CHECKS = $(TRIAL_DIR)/checks
TRIAL_LAYOUT = $(TRIAL_DIR)
TRIAL_CHECK_NAMES := floorplan spares sram-pin-reach metal-revision
trial_make = $(MAKE) --no-print-directory

.PHONY: check-trial $(addprefix check-trial-,$(TRIAL_CHECK_NAMES))

check-trial-floorplan:
	@$(call require,floorplan trial,$(TRIAL_LAYOUT)/final.def)
	@$(trial_make) check-floorplan-cse_top CHECK_DEF=$(TRIAL_LAYOUT)/final.def FLOORPLAN_LOG_DIR=$(TRIAL_CHECKS)/floorplan

# The trial takes no spare, so its list of used spares is empty.
check-trial-spares:
	@$(trial_make) check-spares-cse_top CHECK_DEF=$(TRIAL_LAYOUT)/final.def SPARES_DIR=$(TRIAL_CHECKS)/spares \
	  SPARES_USED=$(TRIAL_LAYOUT)/reports/eco.spares.rpt

check-trial-sram-pin-reach:
	@$(trial_make) check-sram-pin-reach SRAM_REACH_DEF=$(TRIAL_LAYOUT)/final.def SRAM_REACH_DIR=$(TRIAL_CHECKS)/sram_pin_reach

check-trial-metal-revision:
	@$(trial_make) check-metal-revision METAL_DEF=$(TRIAL_LAYOUT)/final.def METAL_EXPECT=$(TRIAL_REVISION) \
	  METAL_DIR=$(TRIAL_CHECKS)/metal_revision

# Run them all, each with its log, and print a line a check and the count
# The line is the log's last one but for make's own messages.
check-trial:
	@mkdir -p $(TRIAL_CHECKS)
	@passed=0; failed=0; \
	for name in $(TRIAL_CHECK_NAMES); do \
	  echo "check-trial: $$name running"; \
	  if $(trial_make) check-trial-$$name > $(TRIAL_CHECKS)/$$name.log 2>&1; then \
	    result=PASS; passed=$$((passed + 1)); \
	  else \
	    result=FAIL; failed=$$((failed + 1)); \
	  fi; \
	  printf 'check-trial %-15s %s  %s\n' $$name $$result \
	    "$$(grep -v '^make\(\[[0-9]*\]\)\?: ' $(TRIAL_CHECKS)/$$name.log | tail -1 | cut -c1-150)"; \
	done; \
	echo "check-trial: $$passed passed, $$failed failed"; \
	test $$failed = 0
