# Metal revision of the ID register

include tools/synth_block.mk

METAL_DIR := $(BUILD)/checks/metal_revision
METAL_DEF ?= $(BUILD)/cse_top/final.def
METAL_NETLIST ?=
METAL_SCOPE ?= u_ctrl.u_ahb_slave
metal_revision = python3 checks/metal_revision/metal_revision.py --lef $(CELL_LEFS)

.PHONY: check-metal-revision metal-revision-case

# Check the routed top, or a netlist alone when METAL_NETLIST names one
check-metal-revision:
	@mkdir -p $(METAL_DIR)
	@$(metal_revision) --scope "$(METAL_SCOPE)" $(if $(METAL_NETLIST),--netlist $(METAL_NETLIST),--def $(METAL_DEF)) \
	  | tee $(METAL_DIR)/metal_revision.rpt

# Synthesize the slave alone with its keep attributes honoured and passed over
# The check must pass on the first netlist and fail on the second, which has lost the unused cells.
METAL_CASE_DIR := $(METAL_DIR)/cases
METAL_SLAVE_RTL := rtl/cse_ahb_slave.sv rtl/cse_metal_bit.sv

# $(1) honour or ignore
metal_slave_synth = echo "metal-revision-case: synthesizing the slave ($(1) keep attributes)"; \
  mkdir -p $(METAL_CASE_DIR)/$(1)/reports && \
  SYNTH_TOP=cse_ahb_slave SYNTH_OUT=$(METAL_CASE_DIR)/$(1) \
  SYNTH_RTL="$(METAL_SLAVE_RTL)" SYNTH_SDC=tests/cases/metal_revision_slave.sdc SYNTH_PARAMETERS= \
  SYNTH_BLACKBOXES= SYNTH_MACRO_LIBS= $(call run_synth_block,$(1),$(METAL_CASE_DIR)/$(1)/synth.log) || \
  { tail -5 $(METAL_CASE_DIR)/$(1)/synth.log; echo "metal-revision-case: FAIL, synthesis of the slave stopped"; exit 1; };

metal-revision-case:
	@$(call metal_slave_synth,honour) $(call metal_slave_synth,ignore)
	@$(metal_revision) --scope "" --netlist $(METAL_CASE_DIR)/honour/synth.v > $(METAL_CASE_DIR)/honour.log 2>&1 && \
	  tail -1 $(METAL_CASE_DIR)/honour.log || \
	  { cat $(METAL_CASE_DIR)/honour.log; echo "metal-revision-case: FAIL, the check failed on the kept cells"; exit 1; }
	@if $(metal_revision) --scope "" --netlist $(METAL_CASE_DIR)/ignore/synth.v > $(METAL_CASE_DIR)/ignore.log 2>&1; then \
	  cat $(METAL_CASE_DIR)/ignore.log; echo "metal-revision-case: FAIL, the check passed on the folded netlist"; exit 1; fi
	@grep -E '^check-metal-revision: (bit|FAIL)' $(METAL_CASE_DIR)/ignore.log
	@test $$(grep -c '^check-metal-revision: bit [0-3]: g_metal_revision\[[0-3]\]\.u_bit\.u_tie_\(high\|low\) is missing$$' \
	    $(METAL_CASE_DIR)/ignore.log) = 4 && \
	  echo "metal-revision-case: PASS, the check failed on the folded netlist and passed with the cells kept" || \
	  { echo "metal-revision-case: FAIL, the check failed on the folded netlist for another cause"; exit 1; }
