# SRAM pin reach

SRAM_REACH_DIR := $(BUILD)/checks/sram_pin_reach
SRAM_REACH_DEF ?= $(firstword $(wildcard $(BUILD)/cse_top/final.def $(BUILD)/cse_top/route.def) $(BUILD)/cse_top/final.def)
SRAM_REACH_CASES := bad good

sram_reach = python3 checks/sram_pin_reach/pin_reach.py --def $(1) --abstract $(SRAM_KIT_LEF) \
  --tech-lef $(TECH_LEF) --report $(2)

.PHONY: check-sram-pin-reach sram-pin-reach-cases

# Measure the routed M4 at the SRAM pins beside the platform's supply stripes
check-sram-pin-reach:
	@mkdir -p $(SRAM_REACH_DIR)
	@$(call sram_reach,$(SRAM_REACH_DEF),$(SRAM_REACH_DIR)/pin_reach.rpt)

# Run the check on its cases, of which the bad one must fail and the good one pass
sram-pin-reach-cases:
	@mkdir -p $(SRAM_REACH_DIR)
	@failed=""; \
	for case in $(SRAM_REACH_CASES); do \
	  echo "sram-pin-reach-cases: $$case case"; \
	  $(call sram_reach,tests/cases/sram_pin_reach_$$case.def,$(SRAM_REACH_DIR)/$$case.rpt) \
	    > $(SRAM_REACH_DIR)/$$case.log 2>&1 && result=PASS || result=FAIL; \
	  tail -1 $(SRAM_REACH_DIR)/$$case.log; \
	  if [ $$case = bad ]; then \
	    [ $$result = FAIL ] && grep -q 'closer to the stripe' $(SRAM_REACH_DIR)/$$case.log || failed="$$failed $$case"; \
	  else \
	    [ $$result = PASS ] || failed="$$failed $$case"; \
	  fi; \
	done; \
	if [ -z "$$failed" ]; then echo "sram-pin-reach-cases: PASS"; \
	else echo "sram-pin-reach-cases: FAIL ($${failed# })"; exit 1; fi
