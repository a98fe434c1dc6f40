# Own checks on metal revision 2

# Every check runs by its own target on the changed top's layout, netlist and views, and keeps its
# results under build/cse_top_m2/checks, so that those of the base stay as they are.
M2_CHECKS = $(BUILD)/cse_top_m2/checks
M2_LAYOUT = $(BUILD)/cse_top_m2
M2_VIEWS = $(M2_LAYOUT)/views
M2_CHECK_NAMES := floorplan spares scan-shift four-state flat-timing slvt-share clock-tree sram-pin-reach \
  top-abstract metal-revision

# The chains stay those of the base, so the base's chain report is what the trace must match.
m2_sim = CHECKS_DIR=$(M2_CHECKS) CHECK_TOP_NETLIST=$(M2_VIEWS)/cse_top.v \
  CHECK_TOP_CHAINS=$(BUILD)/cse_top/reports/scan_chains.rpt
m2_timing = CHECKS_TIMING=$(M2_CHECKS)/timing TOP_NETLIST=$(M2_VIEWS)/cse_top.v \
  TOP_SPEF_slow=$(M2_VIEWS)/cse_top.slow.spef TOP_SPEF_fast=$(M2_VIEWS)/cse_top.fast.spef TOP_TREE=1
m2_make = $(MAKE) --no-print-directory

.PHONY: check-m2 $(addprefix check-m2-,$(M2_CHECK_NAMES))

check-m2-floorplan:
	@$(call require,floorplan m2,$(M2_LAYOUT)/final.def)
	@$(m2_make) check-floorplan-cse_top CHECK_DEF=$(M2_LAYOUT)/final.def FLOORPLAN_LOG_DIR=$(M2_CHECKS)/floorplan

check-m2-spares:
	@$(m2_make) check-spares-cse_top CHECK_DEF=$(M2_LAYOUT)/final.def SPARES_DIR=$(M2_CHECKS)/spares \
	  SPARES_USED=$(M2_LAYOUT)/reports/eco.spares.rpt

# The spare flop that the change uses stays in chain 32, so every chain must keep the base's length.
check-m2-scan-shift:
	@$(m2_make) check-scan-shift-cse_top $(m2_sim)

# Reset from X on the patched RTL, and then on the changed netlist
check-m2-four-state:
	@$(call require,four-state m2,$(M2_LAYOUT)/src/patched)
	@$(m2_make) check-four-state-rtl-cse_top CHECKS_DIR=$(M2_CHECKS) \
	  FOUR_STATE_TOP_RTL="$(wildcard $(M2_LAYOUT)/src/rtl/*.sv)"
	@$(m2_make) check-four-state-netlist-cse_top $(m2_sim)

check-m2-flat-timing:
	@$(m2_make) check-flat-timing $(m2_timing)

check-m2-slvt-share:
	@$(m2_make) check-slvt $(m2_timing)

check-m2-clock-tree:
	@$(m2_make) check-clock-tree $(m2_timing) CLOCK_LEVELS=cse_top CLOCK_LAYOUT_cse_top=$(M2_LAYOUT)/final.odb

check-m2-sram-pin-reach:
	@$(m2_make) check-sram-pin-reach SRAM_REACH_DEF=$(M2_LAYOUT)/final.def SRAM_REACH_DIR=$(M2_CHECKS)/sram_pin_reach

check-m2-top-abstract:
	@$(m2_make) check-top-abstract TOP_ABSTRACT_LEF=$(M2_VIEWS)/cse_top.lef TOP_ABSTRACT_DIR=$(M2_CHECKS)/top_abstract

check-m2-metal-revision:
	@$(m2_make) check-metal-revision METAL_DEF=$(M2_LAYOUT)/final.def METAL_EXPECT=2 \
	  METAL_DIR=$(M2_CHECKS)/metal_revision

# Run them all, each with its log, and print a line a check and the count
# The line is the log's last one but for make's own messages.
check-m2:
	@mkdir -p $(M2_CHECKS)
	@passed=0; failed=0; \
	for name in $(M2_CHECK_NAMES); do \
	  echo "check-m2: $$name running"; \
	  if $(m2_make) check-m2-$$name > $(M2_CHECKS)/$$name.log 2>&1; then \
	    result=PASS; passed=$$((passed + 1)); \
	  else \
	    result=FAIL; failed=$$((failed + 1)); \
	  fi; \
	  printf 'check-m2 %-15s %s  %s\n' $$name $$result \
	    "$$(grep -v '^make\(\[[0-9]*\]\)\?: ' $(M2_CHECKS)/$$name.log | tail -1 | cut -c1-150)"; \
	done; \
	echo "check-m2: $$passed passed, $$failed failed"; \
	test $$failed = 0
