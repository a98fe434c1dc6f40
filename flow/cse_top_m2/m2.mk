# Metal revision 2 of the top
#
# The change runs on the rebuilt release 1.4 top. Its RTL and testbench changes are patches in eco/, applied to a
# copy of the sources, which synthesis reads for the equivalence and the sign-off for the bench.

M2_DIR := $(BUILD)/cse_top_m2
M2_SRC := $(M2_DIR)/src
M2_PATCHES := eco/rtl.patch $(wildcard eco/bench.patch)
M2_REVISION := 2
M2_RTL := $(patsubst rtl/%,$(M2_SRC)/rtl/%,$(RTL_cse_top))
M2_BASE := $(BUILD)/cse_top
m2_env = $(call level_env,cse_top) BUILD_DIR=$(M2_DIR) BASE_DIR=$(M2_BASE)

.PHONY: m2 m2-src m2-synth m2-eco m2-final m2-views

m2: m2-src m2-synth m2-views

# Patched copy of the sources
M2_SOURCES_INPUTS := $(M2_PATCHES) $(wildcard rtl/*.sv tb/*.sv tb/*.rst tb/models/*.sv)

$(M2_SRC)/sources.sha256: FORCE
	@$(call stamp,$@,$(M2_SOURCES_INPUTS),)

$(M2_SRC)/patched: $(M2_SRC)/sources.sha256
	@echo "cse_top_m2: patching a copy of rtl/ and tb/"
	@rm -rf $(M2_SRC)/rtl $(M2_SRC)/tb && cp -r rtl tb $(M2_SRC)/
	@for patch in $(M2_PATCHES); do \
	  patch -d $(M2_SRC) -p1 -s --no-backup-if-mismatch < $$patch || { echo "cse_top_m2: FAIL, $$patch does not apply"; exit 1; }; \
	done
	@touch $@

m2-src: $(M2_SRC)/patched

# Synthesis of the patched RTL, which the equivalence compares with the changed netlist
M2_SYNTH_INPUTS := tools/synth.tcl tools/tools.mk $(M2_RTL) $(SDC_cse_top) $(MACRO_LIBS_cse_top)
M2_SYNTH_SETTINGS := $(PARAMETERS_cse_top) $(BLACKBOXES_cse_top)

$(M2_DIR)/synth.sha256: $(M2_SRC)/patched $(NEEDS_cse_top) $(SRAM_MACRO_LIB) FORCE
	@$(call stamp,$@,$(M2_SYNTH_INPUTS),$(M2_SYNTH_SETTINGS))

$(M2_DIR)/synth.v: $(M2_DIR)/synth.sha256
	@echo "cse_top_m2: synth of the patched RTL"
	@mkdir -p $(M2_DIR)/reports
	@$(m2_env) SYNTH_TOP=cse_top SYNTH_OUT=$(M2_DIR) SYNTH_RTL="$(M2_RTL)" SYNTH_SDC=$(SDC_cse_top) \
	  SYNTH_PARAMETERS="$(PARAMETERS_cse_top)" SYNTH_BLACKBOXES="$(BLACKBOXES_cse_top)" SYNTH_MACRO_LIBS="$(MACRO_LIBS_cse_top)" \
	  $(call run_synth,$(M2_DIR)/synth.log) || { tail -20 $(M2_DIR)/synth.log; exit 1; }

m2-synth: $(M2_DIR)/synth.v

# The change on the routed base: digest check, spares, reroute of the changed nets alone
M2_ECO_INPUTS := flow/cse_top_m2/eco.tcl flow/common/held_routing.tcl flow/cse_top_m2/splice_nets.py \
  checks/base_digest/base_digest.py base/cse_top.digest tools/tools.mk tools/pnr_hooks.tcl $(MACRO_LIBS_cse_top) \
  $(M2_BASE)/final.odb $(M2_BASE)/final.def
M2_ECO_SETTINGS := METAL_REVISION=$(M2_REVISION)

$(M2_DIR)/eco.sha256: $(M2_BASE)/final.odb FORCE
	@$(call stamp,$@,$(M2_ECO_INPUTS),$(M2_ECO_SETTINGS))

$(M2_DIR)/eco.def: $(M2_DIR)/eco.sha256
	@echo "cse_top_m2: eco"
	@mkdir -p $(M2_DIR)/reports
	@$(m2_env) BASE_DIGEST=base/cse_top.digest METAL_REVISION=$(M2_REVISION) ROUTE_THREADS=8 \
	  $(call run_pnr,flow/cse_top_m2/eco.tcl,$(M2_DIR)/eco.log) || { grep -E '^(eco|check-base-digest)' $(M2_DIR)/eco.log; tail -5 $(M2_DIR)/eco.log; exit 1; }
	@grep -E '^(eco|check-base-digest)' $(M2_DIR)/eco.log
	@python3 flow/cse_top_m2/splice_nets.py --base $(M2_DIR)/eco.connect.def \
	  --take $(M2_DIR)/eco.routed.def:$(M2_DIR)/eco.routed.nets --out $@.new && mv $@.new $@

m2-eco: $(M2_DIR)/eco.def

# Checks, final layout, GDS, pictures and timing against the base
M2_FINAL_INPUTS := flow/cse_top_m2/finish.tcl flow/cse_top_m2/change_shapes.tcl flow/cse_top_m2/change_picture.py \
  flow/cse_top_m2/endpoint_timing.tcl flow/cse_top_m2/endpoint_compare.py flow/common/kit_parasitics.tcl \
  flow/common/kit_extract.tcl flow/cse_top/corner_sessions.tcl flow/cse_top/corner_timing.tcl flow/cse_top/hold_chains.tcl \
  flow/cse_top/picture.tcl flow/common/gds_merge.py constraints/cse_top.func.sdc constraints/cse_top.shift.sdc \
  tools/tools.mk tools/pnr_hooks.tcl $(MACRO_LEFS_cse_top) $(MACRO_LIBS_cse_top) $(BUILD)/cse_tile/final.gds \
  $(M2_BASE)/final.def $(M2_DIR)/eco.def

$(M2_DIR)/final.sha256: $(M2_DIR)/eco.def FORCE
	@$(call stamp,$@,$(M2_FINAL_INPUTS),)

$(M2_DIR)/final.odb: $(M2_DIR)/final.sha256
	@echo "cse_top_m2: final"
	@$(m2_env) SHIFT_SDC=constraints/cse_top.shift.sdc ROUTE_THREADS=8 $(SETTINGS_finish_cse_top) \
	  $(call run_pnr,flow/cse_top_m2/finish.tcl,$(M2_DIR)/final.log) || { tail -20 $(M2_DIR)/final.log; exit 1; }
	@cat $(M2_DIR)/reports/final.summary.rpt

m2-final: $(M2_DIR)/final.odb

# Hand-off views of the changed top, by the base's views script
M2_VIEWS_INPUTS := $(call stage_script,cse_top,views) $(INPUTS_views_cse_top) tools/tools.mk tools/pnr_hooks.tcl \
  $(SDC_cse_top) $(MACRO_LEFS_cse_top) $(MACRO_LIBS_cse_top) $(M2_DIR)/final.odb
M2_VIEWS_SETTINGS := $(SETTINGS_views_cse_top)

$(M2_DIR)/views.sha256: $(M2_DIR)/final.odb FORCE
	@$(call stamp,$@,$(M2_VIEWS_INPUTS),$(M2_VIEWS_SETTINGS))

$(M2_DIR)/views/cse_top.lef: $(M2_DIR)/views.sha256
	@echo "cse_top_m2: views"
	@$(foreach session,$(SESSIONS_views_cse_top), \
	  $(m2_env) $(SETTINGS_views_cse_top) STAGE=views IN_STAGE=final SESSION=$(session) \
	    $(call run_pnr,$(call stage_script,cse_top,views),$(M2_DIR)/views.$(session).log) || \
	    { tail -20 $(M2_DIR)/views.$(session).log; exit 1; };)

m2-views: $(M2_DIR)/views/cse_top.lef

# Design description of the patched sources, for the change's sign-off
# The sign-off takes at most 12 runs, so the bench patch's runs go inside the base's reset_fabric and clear_start.
$(M2_DIR)/design.json: designs/cse_top.json flow/cse_top_m2/design_json.py $(M2_SRC)/patched
	@python3 flow/cse_top_m2/design_json.py --base designs/cse_top.json --sources $(M2_SRC) --out $@

m2-src: $(M2_DIR)/design.json

# Equivalence of the changed layout with the patched RTL
RTL_cse_top_m2 = $(M2_RTL)
MACRO_LIBS_cse_top_m2 = $(MACRO_LIBS_cse_top)
BLACKBOXES_cse_top_m2 = $(BLACKBOXES_cse_top)

.PHONY: equiv-cse_top_m2
equiv-cse_top_m2: $(M2_DIR)/synth.v $(M2_DIR)/final.odb
	@echo "cse_top_m2: equivalence of final.odb with the patched RTL"
	@$(call run_equiv,cse_top_m2,$(M2_DIR)/final.odb,$(EQUIV_DIR))

# Run the change on a base with one filler moved by a site, which must stop at the digest
M2_CASE_DIR := $(M2_DIR)/cases/moved_base
.PHONY: m2-moved-base-case
m2-moved-base-case:
	@$(call require,m2-moved-base-case,$(M2_BASE)/final.def $(M2_BASE)/final.odb)
	@mkdir -p $(M2_CASE_DIR)/base $(M2_CASE_DIR)/eco
	@python3 tests/cases/base_filler_moved.py $(M2_BASE)/final.def $(M2_CASE_DIR)/base/final.def | tee $(M2_CASE_DIR)/moved.txt
	@ln -sf $(abspath $(M2_BASE)/final.odb) $(M2_CASE_DIR)/base/final.odb
	@if $(call level_env,cse_top) BUILD_DIR=$(M2_CASE_DIR)/eco BASE_DIR=$(M2_CASE_DIR)/base BASE_DIGEST=base/cse_top.digest \
	    METAL_REVISION=$(M2_REVISION) ROUTE_THREADS=8 $(call run_pnr,flow/cse_top_m2/eco.tcl,$(M2_CASE_DIR)/eco.log); then \
	  echo "m2-moved-base-case: FAIL, the change ran on a base with a filler moved"; exit 1; fi
	@grep -E '^check-base-digest cse_top: (row|  |FAIL)' $(M2_CASE_DIR)/eco.log | head -5
	@filler=$$(awk '{print $$2}' $(M2_CASE_DIR)/moved.txt); \
	if grep -q "the rebuilt base differs" $(M2_CASE_DIR)/eco.log && grep -q "^check-base-digest cse_top:   $$filler " $(M2_CASE_DIR)/eco.log && \
	    ! test -e $(M2_CASE_DIR)/eco/eco.connect.def; then \
	  echo "m2-moved-base-case: PASS, the change stopped at the digest and named $$filler"; \
	else \
	  tail -3 $(M2_CASE_DIR)/eco.log; echo "m2-moved-base-case: FAIL, the change did not stop at the digest for the moved filler"; exit 1; \
	fi
	@rm -f $(M2_CASE_DIR)/base/final.def
