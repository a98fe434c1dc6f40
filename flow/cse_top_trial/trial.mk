# Trial metal change of the top

TRIAL_DIR := $(BUILD)/cse_top_trial
TRIAL_BASE := $(BUILD)/cse_top
# Every bit of metal revision 1 flipped. No RTL patch is needed, because the trial's own checks expect this
# revision and its sign-off judges the frozen layers alone.
TRIAL_REVISION := 14
# The new wiring may use M1, V1 and M2, and every layer from V2 up stays as the base has it.
TRIAL_BOTTOM_LAYER := M1
TRIAL_TOP_LAYER := M2
TRIAL_DIGEST ?= base/cse_top.digest
trial_env = $(call level_env,cse_top) BUILD_DIR=$(TRIAL_DIR) BASE_DIR=$(TRIAL_BASE)

.PHONY: trial trial-eco trial-final trial-frozen trial-moved-base-case

trial: trial-final

# The change on the routed base: digest check, tie cells, reroute of the changed nets alone
TRIAL_ECO_INPUTS := flow/cse_top_trial/eco.tcl flow/common/held_routing.tcl flow/cse_top_trial/splice_nets.py \
  checks/base_digest/base_digest.py $(TRIAL_DIGEST) tools/tools.mk tools/pnr_hooks.tcl $(MACRO_LIBS_cse_top) \
  $(TRIAL_BASE)/final.odb $(TRIAL_BASE)/final.def
TRIAL_ECO_SETTINGS := METAL_REVISION=$(TRIAL_REVISION) ECO_BOTTOM_LAYER=$(TRIAL_BOTTOM_LAYER) \
  ECO_TOP_LAYER=$(TRIAL_TOP_LAYER)

$(TRIAL_DIR)/eco.sha256: $(TRIAL_BASE)/final.odb FORCE
	@$(call stamp,$@,$(TRIAL_ECO_INPUTS),$(TRIAL_ECO_SETTINGS))

$(TRIAL_DIR)/eco.def: $(TRIAL_DIR)/eco.sha256
	@echo "cse_top_trial: eco"
	@mkdir -p $(TRIAL_DIR)/reports
	@$(trial_env) BASE_DIGEST=$(TRIAL_DIGEST) $(TRIAL_ECO_SETTINGS) ROUTE_THREADS=8 \
	  $(call run_pnr,flow/cse_top_trial/eco.tcl,$(TRIAL_DIR)/eco.log) || \
	  { grep -E '^(eco|check-base-digest)' $(TRIAL_DIR)/eco.log; tail -5 $(TRIAL_DIR)/eco.log; exit 1; }
	@grep -E '^(eco|check-base-digest)' $(TRIAL_DIR)/eco.log
	@python3 flow/cse_top_trial/splice_nets.py --base $(TRIAL_DIR)/eco.connect.def \
	  --take $(TRIAL_DIR)/eco.routed.def:$(TRIAL_DIR)/eco.routed.nets --out $@.new && mv $@.new $@

trial-eco: $(TRIAL_DIR)/eco.def

# Checks, final layout, GDS, pictures and timing against the base
TRIAL_FINAL_INPUTS := flow/cse_top_trial/finish.tcl flow/cse_top_trial/change_shapes.tcl \
  flow/cse_top_trial/change_picture.py flow/cse_top_trial/endpoint_timing.tcl flow/cse_top_trial/endpoint_compare.py \
  flow/common/kit_parasitics.tcl flow/common/kit_extract.tcl flow/cse_top/corner_sessions.tcl \
  flow/cse_top/corner_timing.tcl flow/cse_top/hold_chains.tcl flow/cse_top/picture.tcl flow/common/gds_merge.py \
  constraints/cse_top.func.sdc constraints/cse_top.shift.sdc tools/tools.mk tools/pnr_hooks.tcl \
  $(MACRO_LEFS_cse_top) $(MACRO_LIBS_cse_top) $(BUILD)/cse_tile/final.gds $(TRIAL_BASE)/final.def $(TRIAL_DIR)/eco.def

$(TRIAL_DIR)/final.sha256: $(TRIAL_DIR)/eco.def FORCE
	@$(call stamp,$@,$(TRIAL_FINAL_INPUTS),)

$(TRIAL_DIR)/final.odb: $(TRIAL_DIR)/final.sha256
	@echo "cse_top_trial: final"
	@$(trial_env) SHIFT_SDC=constraints/cse_top.shift.sdc ROUTE_THREADS=8 $(SETTINGS_finish_cse_top) \
	  $(call run_pnr,flow/cse_top_trial/finish.tcl,$(TRIAL_DIR)/final.log) || { tail -20 $(TRIAL_DIR)/final.log; exit 1; }
	@cat $(TRIAL_DIR)/reports/final.summary.rpt

trial-final: $(TRIAL_DIR)/final.odb

# Frozen layers, pins and outline of the trial against the base, by the sign-off command
# A sign-off run on the top is memory-heavy, so the run waits for TRIAL_LOCK, which every build on a shared
# machine must name alike. It passes only on the frozen check's own PASS line, since --only gives no PASS verdict.
TRIAL_LOCK ?= $(BUILD)/top_signoff.lock
trial-frozen: $(TRIAL_DIR)/final.odb
	@echo "trial-frozen: sign-off's frozen check on $(TRIAL_DIR)/final.def against $(TRIAL_BASE)/final.def"
	@flock $(TRIAL_LOCK) signoff run signoff/cse_top_trial.toml --only frozen --out $(TRIAL_DIR)/signoff_frozen \
	  | tee $(TRIAL_DIR)/frozen.verdict
	@grep -q '^PASS  *frozen ' $(TRIAL_DIR)/frozen.verdict && echo "trial-frozen: PASS" || \
	  { echo "trial-frozen: FAIL, the frozen check did not pass"; exit 1; }

# Run the change on a base with one filler moved by a site, which must stop at the digest
TRIAL_CASE_DIR := $(TRIAL_DIR)/cases/moved_base
trial-moved-base-case:
	@$(call require,trial-moved-base-case,$(TRIAL_BASE)/final.def $(TRIAL_BASE)/final.odb)
	@mkdir -p $(TRIAL_CASE_DIR)/base $(TRIAL_CASE_DIR)/eco
	@python3 tests/cases/base_filler_moved.py $(TRIAL_BASE)/final.def $(TRIAL_CASE_DIR)/base/final.def | tee $(TRIAL_CASE_DIR)/moved.txt
	@ln -sf $(abspath $(TRIAL_BASE)/final.odb) $(TRIAL_CASE_DIR)/base/final.odb
	@if $(call level_env,cse_top) BUILD_DIR=$(TRIAL_CASE_DIR)/eco BASE_DIR=$(TRIAL_CASE_DIR)/base BASE_DIGEST=$(TRIAL_DIGEST) \
	    $(TRIAL_ECO_SETTINGS) ROUTE_THREADS=8 $(call run_pnr,flow/cse_top_trial/eco.tcl,$(TRIAL_CASE_DIR)/eco.log); then \
	  echo "trial-moved-base-case: FAIL, the change ran on a base with a filler moved"; exit 1; fi
	@grep -E '^check-base-digest cse_top: (row|  |FAIL)' $(TRIAL_CASE_DIR)/eco.log | head -5
	@filler=$$(awk '{print $$2}' $(TRIAL_CASE_DIR)/moved.txt); \
	if grep -q "the rebuilt base differs" $(TRIAL_CASE_DIR)/eco.log && grep -q "^check-base-digest cse_top:   $$filler " $(TRIAL_CASE_DIR)/eco.log && \
	    ! test -e $(TRIAL_CASE_DIR)/eco/eco.connect.def; then \
	  echo "trial-moved-base-case: PASS, the change stopped at the digest and named $$filler"; \
	else \
	  tail -3 $(TRIAL_CASE_DIR)/eco.log; echo "trial-moved-base-case: FAIL, the change did not stop at the digest for the moved filler"; exit 1; \
	fi
	@rm -f $(TRIAL_CASE_DIR)/base/final.def
