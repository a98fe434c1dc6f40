# Metal revision of the ID register

include tools/synth_block.mk

METAL_DIR := $(BUILD)/checks/metal_revision
METAL_DEF ?= $(BUILD)/cse_top/final.def
METAL_NETLIST ?=
METAL_SCOPE ?= u_ctrl.u_ahb_slave
METAL_EXPECT ?= 1
metal_revision = python3 checks/metal_revision/metal_revision.py --lef $(CELL_LEFS)

.PHONY: check-metal-revision metal-revision-case

# Check the routed top, or a netlist alone when METAL_NETLIST names one, for the revision METAL_EXPECT
check-metal-revision:
	@mkdir -p $(METAL_DIR)
	@$(metal_revision) --scope "$(METAL_SCOPE)" --expect $(METAL_EXPECT) $(if $(METAL_NETLIST),--netlist $(METAL_NETLIST),--def $(METAL_DEF)) \
	  | tee $(METAL_DIR)/metal_revision.rpt

# Check release 1.4's placement of the pairs, then synthesize the slave alone with its keep attributes honoured
# and passed over, and place the first
# Release 1.4 put bit 1's pair a row below its reader, so the check must fail there on bit 1. It must pass on
# the first netlist and fail on the second, which has lost the unused cells. On the placed netlist it must pass
# with every pair in its reader's row, and fail with one unused cell moved away.
METAL_CASE_DIR := $(METAL_DIR)/cases
METAL_SLAVE_RTL := rtl/cse_ahb_slave.sv rtl/cse_metal_bit.sv
METAL_ROW_CASE := tests/cases/metal_revision_release_1_4.def

# $(1) honour or ignore
metal_slave_synth = echo "metal-revision-case: synthesizing the slave ($(1) keep attributes)"; \
  mkdir -p $(METAL_CASE_DIR)/$(1)/reports && \
  SYNTH_TOP=cse_ahb_slave SYNTH_OUT=$(METAL_CASE_DIR)/$(1) \
  SYNTH_RTL="$(METAL_SLAVE_RTL)" SYNTH_SDC=tests/cases/metal_revision_slave.sdc SYNTH_PARAMETERS= \
  SYNTH_BLACKBOXES= SYNTH_MACRO_LIBS= $(call run_synth_block,$(1),$(METAL_CASE_DIR)/$(1)/synth.log) || \
  { tail -5 $(METAL_CASE_DIR)/$(1)/synth.log; echo "metal-revision-case: FAIL, synthesis of the slave stopped"; exit 1; };

metal-revision-case:
	@mkdir -p $(METAL_CASE_DIR)
	@echo "metal-revision-case: checking release 1.4's placement ($(METAL_ROW_CASE))"
	@if $(metal_revision) --def $(METAL_ROW_CASE) > $(METAL_CASE_DIR)/release_1_4.log 2>&1; then \
	  cat $(METAL_CASE_DIR)/release_1_4.log; echo "metal-revision-case: FAIL, the check passed on release 1.4's placement"; exit 1; fi
	@grep -E '^check-metal-revision: (bit [0-3]:|FAIL)' $(METAL_CASE_DIR)/release_1_4.log
	@grep -q "^check-metal-revision: bit 1: _30778_ reads the bit in ROW_16 (y 4.320 um), 0.270 um above the pair's ROW_15 " \
	    $(METAL_CASE_DIR)/release_1_4.log || \
	  { echo "metal-revision-case: FAIL, the check did not name bit 1's pair a row below its reader"; exit 1; }
	@$(call metal_slave_synth,honour) $(call metal_slave_synth,ignore)
	@$(metal_revision) --scope "" --netlist $(METAL_CASE_DIR)/honour/synth.v > $(METAL_CASE_DIR)/honour.log 2>&1 && \
	  tail -1 $(METAL_CASE_DIR)/honour.log || \
	  { cat $(METAL_CASE_DIR)/honour.log; echo "metal-revision-case: FAIL, the check failed on the kept cells"; exit 1; }
	@if $(metal_revision) --scope "" --netlist $(METAL_CASE_DIR)/ignore/synth.v > $(METAL_CASE_DIR)/ignore.log 2>&1; then \
	  cat $(METAL_CASE_DIR)/ignore.log; echo "metal-revision-case: FAIL, the check passed on the folded netlist"; exit 1; fi
	@grep -E '^check-metal-revision: (bit|FAIL)' $(METAL_CASE_DIR)/ignore.log
	@test $$(grep -c '^check-metal-revision: bit [0-3]: g_metal_revision\[[0-3]\]\.u_bit\.u_tie_\(high\|low\) is missing$$' \
	    $(METAL_CASE_DIR)/ignore.log) = 4 || \
	  { echo "metal-revision-case: FAIL, the check failed on the folded netlist for another cause"; exit 1; }
	@echo "metal-revision-case: placing the slave with its pairs in their readers' rows, and one cell apart"
	@CASE_NETLIST=$(METAL_CASE_DIR)/honour/synth.v CASE_OUT=$(METAL_CASE_DIR)/placed \
	  $(call run_pnr,tests/cases/metal_revision_placed.tcl,$(METAL_CASE_DIR)/placed.log) || \
	  { tail -5 $(METAL_CASE_DIR)/placed.log; echo "metal-revision-case: FAIL, the slave was not placed"; exit 1; }
	@grep '^metal_revision_placed:' $(METAL_CASE_DIR)/placed.log
	@$(metal_revision) --scope "" --def $(METAL_CASE_DIR)/placed.beside.def > $(METAL_CASE_DIR)/beside.log 2>&1 && \
	  tail -1 $(METAL_CASE_DIR)/beside.log || \
	  { cat $(METAL_CASE_DIR)/beside.log; echo "metal-revision-case: FAIL, the check failed with the pairs in their readers' rows"; exit 1; }
	@if $(metal_revision) --scope "" --def $(METAL_CASE_DIR)/placed.apart.def > $(METAL_CASE_DIR)/apart.log 2>&1; then \
	  cat $(METAL_CASE_DIR)/apart.log; echo "metal-revision-case: FAIL, the check passed with a cell 3 um apart"; exit 1; fi
	@grep -E '^check-metal-revision: (bit 2:|FAIL)' $(METAL_CASE_DIR)/apart.log
	@grep -q '^check-metal-revision: FAIL, 1 fault in' $(METAL_CASE_DIR)/apart.log && \
	  grep -q '^check-metal-revision: bit 2: g_metal_revision\[2\]\.u_bit\.u_tie_high lies 3\.[0-9]* um from .*, over 2\.0 um$$' \
	    $(METAL_CASE_DIR)/apart.log && \
	  echo "metal-revision-case: PASS, the check failed on release 1.4's bit 1, the folded netlist and the cell apart, and passed on the rest" || \
	  { echo "metal-revision-case: FAIL, the check failed on the cell apart for another cause"; exit 1; }
