# Hand-off folder and its checks

# The hand-off reads the finished layouts and views as they stand in the build folder and never
# rebuilds a stage, so run make tile and make top (or make signoff) first.
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_WORK ?= $(BUILD)/handoff_work
HANDOFF_RECORDS := $(HANDOFF_WORK)/records
HANDOFF_LEVELS := cse_tile cse_top
HANDOFF_MODES := func shift
HANDOFF_CORNERS_cse_tile := slow typical fast
HANDOFF_CORNERS_cse_top := slow fast
handoff_record = python3 flow/handoff/manifest.py record --root $(HANDOFF_DIR) --records $(HANDOFF_RECORDS)

# Build of each level's files
# A metal change of a level names its own build here, and its abstract is compared with the base's
# (lef_compare.py) before the base's is handed off in its place.
HANDOFF_FROM_cse_tile := cse_tile
HANDOFF_FROM_cse_top := cse_top
HANDOFF_LEF_FROM_cse_tile := cse_tile
HANDOFF_LEF_FROM_cse_top := cse_top
HANDOFF_FINISH_cse_tile := finish
HANDOFF_FINISH_cse_top := finish
HANDOFF_GDS_BY_cse_tile := flow/common/finish.tcl and flow/common/gds_merge.py (make cse_tile-finish)
HANDOFF_GDS_BY_cse_top := flow/common/finish.tcl and flow/common/gds_merge.py (make cse_top-finish)
HANDOFF_VIEWS_BY_cse_tile := flow/cse_tile/views.tcl (make cse_tile-views)
HANDOFF_VIEWS_BY_cse_top := flow/cse_top/views.tcl (make cse_top-views)

# Fail with a message when a build file is missing
# $(call handoff_require,FILES)
handoff_require = for file in $(1); do \
  test -f $$file || { echo "handoff: FAIL, $$file is missing (make tile and make top build it)"; exit 1; }; done

# Tell the run of a flow stage by the stamp of its inputs
# $(call stage_run,BUILD,STAGE)
stage_run = $(1) $(2), stamp $$(head -c 12 $(BUILD)/$(1)/$(2).sha256)

# Copy of a file that a flow stage wrote
# $(1) level, $(2) name in the hand-off folder, $(3) build, $(4) source, $(5) stage, $(6) generator,
# $(7) further inputs, such as a comparison that must pass first
define handoff_copy
$(HANDOFF_WORK)/stamps/$(2).sha256: $(7) FORCE
	@$$(call handoff_require,$(4) $(BUILD)/$(3)/$(strip $(5)).sha256)
	@$$(call stamp,$$@,$(4) $(BUILD)/$(3)/$(strip $(5)).sha256 $(7),$(strip $(5)))

$(HANDOFF_DIR)/$(1)/$(2): $(HANDOFF_WORK)/stamps/$(2).sha256
	@echo "handoff: $(2) from $(4)"
	@mkdir -p $$(dir $$@)
	@cp $(4) $$@
	@$$(handoff_record) $$@ --generator "$(strip $(6))" --run "$$(call stage_run,$(3),$(strip $(5)))"

HANDOFF_FILES += $(HANDOFF_DIR)/$(1)/$(2)
endef

# Layout, netlist, abstract and parasitics of each level
$(foreach level,$(HANDOFF_LEVELS), \
  $(eval $(call handoff_copy,$(level),$(level).gds,$(HANDOFF_FROM_$(level)),$(BUILD)/$(HANDOFF_FROM_$(level))/final.gds, \
    $(HANDOFF_FINISH_$(HANDOFF_FROM_$(level))),$(HANDOFF_GDS_BY_$(HANDOFF_FROM_$(level))))) \
  $(foreach name,$(level).v $(foreach corner,$(HANDOFF_CORNERS_$(level)),$(level).$(corner).spef), \
    $(eval $(call handoff_copy,$(level),$(name),$(HANDOFF_FROM_$(level)),$(BUILD)/$(HANDOFF_FROM_$(level))/views/$(name),views, \
      $(HANDOFF_VIEWS_BY_$(HANDOFF_FROM_$(level)))))) \
  $(eval $(call handoff_copy,$(level),$(level).lef,$(HANDOFF_LEF_FROM_$(level)),$(BUILD)/$(HANDOFF_LEF_FROM_$(level))/views/$(level).lef, \
    views,$(HANDOFF_VIEWS_BY_$(HANDOFF_LEF_FROM_$(level))), \
    $(if $(filter-out $(HANDOFF_FROM_$(level)),$(HANDOFF_LEF_FROM_$(level))),$(HANDOFF_WORK)/compare/$(level).lef.txt))))

# Tile models, each written in a session of its own by the views stage
$(foreach corner,$(HANDOFF_CORNERS_cse_tile), \
  $(eval $(call handoff_copy,cse_tile,cse_tile.$(corner).lib,cse_tile,$(BUILD)/cse_tile/views/cse_tile.$(corner).lib,views, \
    $(HANDOFF_VIEWS_BY_cse_tile))))

# Constraints of each mode and the netlist with supplies
# Each mode is read in a session of its own at the slow corner, from the project's constraints,
# and written back whole by the timer. The functional session also writes the netlist with its
# supply connections.
HANDOFF_LAYOUT = $(BUILD)/$(1)/final.odb
HANDOFF_SPEF = $(BUILD)/$(1)/views/$(2).slow.spef
# A written SDC must stand alone: no line may source a file or name a path on this machine.
HANDOFF_SDC_FORBIDDEN := ^[[:space:]]*source[[:space:]]|(^|[[:space:]"{[])~?/[[:alnum:]_.-]
handoff_check_sdc = if grep -nE '$(HANDOFF_SDC_FORBIDDEN)' $(1); then \
  echo "handoff: FAIL, $(1) sources a file or names a machine path"; exit 1; fi

# $(1) level, $(2) mode, $(3) build, $(4) output folder, $(5) session name, $(6) record the files (yes or empty)
define handoff_mode
HANDOFF_PRODUCTS_$(5)_$(2) := $(4)/$(1).$(2).sdc $(if $(filter func,$(2)),$(4)/$(1).supply.v)

$(HANDOFF_WORK)/stamps/$(5).$(2).sha256: FORCE
	@$$(call handoff_require,$(call HANDOFF_LAYOUT,$(3)) $(call HANDOFF_SPEF,$(3),$(1)) $(filter $(BUILD)/%,$(MACRO_LIBS_$(1))))
	@$$(call stamp,$$@,flow/handoff/mode_views.tcl tools/tools.mk constraints/$(1).$(2).sdc $(call HANDOFF_LAYOUT,$(3)) \
	  $(call HANDOFF_SPEF,$(3),$(1)) $(MACRO_LIBS_$(1)),$(notdir $(LIB_SLOW)))

$$(HANDOFF_PRODUCTS_$(5)_$(2)) &: $(HANDOFF_WORK)/stamps/$(5).$(2).sha256
	@echo "handoff: $(1) constraints, $(2) mode, on the $(3) layout"
	@mkdir -p $(4)
	@LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_OUT=$(4) HANDOFF_LAYOUT=$(call HANDOFF_LAYOUT,$(3)) \
	  HANDOFF_SPEF=$(call HANDOFF_SPEF,$(3),$(1)) HANDOFF_LIBS="$(LIB_SLOW) $(MACRO_LIBS_$(1))" HANDOFF_SDC=constraints/$(1).$(2).sdc \
	  $$(call run_pnr,flow/handoff/mode_views.tcl,$(HANDOFF_WORK)/$(5).$(2).log) || \
	  { tail -20 $(HANDOFF_WORK)/$(5).$(2).log; exit 1; }
	@grep '^handoff:' $(HANDOFF_WORK)/$(5).$(2).log
	@$$(call handoff_check_sdc,$(4)/$(1).$(2).sdc)
	@if [ "$(6)" = yes ]; then \
	  $$(handoff_record) $(4)/$(1).$(2).sdc --run "handoff $(1) $(2)$(if $(filter-out $(1),$(3)), on $(3)), stamp $$$$(head -c 12 $$<)" \
	    --generator "flow/handoff/mode_views.tcl from constraints/$(1).$(2).sdc (make handoff)"; fi
	@if [ "$(6)" = yes ] && [ $(2) = func ]; then \
	  $$(handoff_record) $(4)/$(1).supply.v --run "handoff $(1) $(2)$(if $(filter-out $(1),$(3)), on $(3)), stamp $$$$(head -c 12 $$<)" \
	    --generator "flow/handoff/mode_views.tcl (make handoff)"; fi

$(if $(6),HANDOFF_FILES += $$(HANDOFF_PRODUCTS_$(5)_$(2)))
endef

$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES), \
  $(eval $(call handoff_mode,$(level),$(mode),$(HANDOFF_FROM_$(level)),$(HANDOFF_DIR)/$(level),$(level),yes))))

# Slice script and its report on the final tile
SLICE_HANDOFF := $(HANDOFF_DIR)/cse_tile/slices
SLICE_SCRIPTS := flow/cse_tile/slices.tcl flow/common/slice_report.tcl
SLICE_PRODUCTS := $(addprefix $(SLICE_HANDOFF)/,slices.tcl slice_report.tcl slices.tsv final.slices.rpt)

$(HANDOFF_WORK)/stamps/slices.sha256: FORCE
	@$(call handoff_require,$(BUILD)/cse_tile/final.odb $(BUILD)/cse_tile/slices.tsv)
	@$(call stamp,$@,$(SLICE_SCRIPTS) flow/handoff/slice_check.tcl tools/tools.mk $(BUILD)/cse_tile/final.odb \
	  $(BUILD)/cse_tile/slices.tsv,)

$(SLICE_PRODUCTS) &: $(HANDOFF_WORK)/stamps/slices.sha256
	@echo "handoff: slice report on the final tile"
	@mkdir -p $(SLICE_HANDOFF)
	@cp $(SLICE_SCRIPTS) $(BUILD)/cse_tile/slices.tsv $(SLICE_HANDOFF)
	@SLICE_PLAN_DIR=$(SLICE_HANDOFF) SLICE_REPORTS=$(SLICE_HANDOFF) SLICE_STAGE=final \
	  SLICE_LAYOUT=$(BUILD)/cse_tile/final.odb $(call run_pnr,flow/handoff/slice_check.tcl,$(HANDOFF_WORK)/slices.log) || \
	  { tail -5 $(HANDOFF_WORK)/slices.log; exit 1; }
	@grep '^slices:' $(HANDOFF_WORK)/slices.log
	@$(handoff_record) $(SLICE_HANDOFF)/slices.tcl --generator "committed script" --run "copy, make handoff"
	@$(handoff_record) $(SLICE_HANDOFF)/slice_report.tcl --generator "committed script" --run "copy, make handoff"
	@$(handoff_record) $(SLICE_HANDOFF)/slices.tsv --generator "flow/cse_tile/slices.tcl (make cse_tile-place)" \
	  --run "$(call stage_run,cse_tile,place)"
	@$(handoff_record) $(SLICE_HANDOFF)/final.slices.rpt \
	  --generator "flow/common/slice_report.tcl through flow/handoff/slice_check.tcl (make handoff)" \
	  --run "handoff slices, stamp $$(head -c 12 $<)"

HANDOFF_FILES += $(SLICE_PRODUCTS)

# Committed digests of the base layers, once a release has them
# $(1) level
define handoff_base_digest
$(HANDOFF_WORK)/stamps/$(1).digest.sha256: FORCE
	@$$(call stamp,$$@,base/$(1).digest,)

$(HANDOFF_DIR)/$(1)/$(1).digest: $(HANDOFF_WORK)/stamps/$(1).digest.sha256
	@echo "handoff: $(1).digest from base/$(1).digest"
	@mkdir -p $$(dir $$@)
	@cp base/$(1).digest $$@
	@$$(handoff_record) $$@ --generator "checks/base_digest/base_digest.py (make base-digest BASE_DIGEST_RELEASE=1)" \
	  --run "committed as base/$(1).digest"

HANDOFF_FILES += $(HANDOFF_DIR)/$(1)/$(1).digest
endef

$(foreach level,$(HANDOFF_LEVELS),$(if $(wildcard base/$(level).digest),$(eval $(call handoff_base_digest,$(level)))))

# Abstract of a metal change against the base's
# A database read from a DEF lists the abstract's pins in another order. Each pin's lines and the
# lines around the pins are compared with the base's, and the base's own file is handed off when
# they are the same, so that the integrator keeps the base's abstract byte for byte.
HANDOFF_LEF_BASE := $(BUILD)/$(HANDOFF_LEF_FROM_cse_top)/views/cse_top.lef
HANDOFF_LEF_CHANGED := $(BUILD)/$(HANDOFF_FROM_cse_top)/views/cse_top.lef

$(HANDOFF_WORK)/stamps/cse_top.lef_compare.sha256: FORCE
	@$(call handoff_require,$(HANDOFF_LEF_BASE) $(HANDOFF_LEF_CHANGED))
	@$(call stamp,$@,flow/handoff/lef_compare.py $(HANDOFF_LEF_BASE) $(HANDOFF_LEF_CHANGED),)

$(HANDOFF_WORK)/compare/cse_top.lef.txt: $(HANDOFF_WORK)/stamps/cse_top.lef_compare.sha256
	@mkdir -p $(dir $@)
	@python3 flow/handoff/lef_compare.py $(HANDOFF_LEF_BASE) $(HANDOFF_LEF_CHANGED) --report $@.result || \
	  { echo "handoff: FAIL, the change's abstract differs from the base's, so hand off its own"; exit 1; }
	@echo "as the base's own file is handed off, since $$(cat $@.result) (make handoff-lef-compare)" > $@ && rm $@.result

.PHONY: handoff-lef-compare
handoff-lef-compare:
	@mkdir -p $(HANDOFF_WORK)/compare
	@python3 flow/handoff/lef_compare.py $(HANDOFF_LEF_BASE) $(HANDOFF_LEF_CHANGED) --report $(HANDOFF_WORK)/compare/cse_top.lef.check.txt

# Stages built from other inputs than the tree's
# Each stage's stamp is computed again from the files in the tree, as the stage rules compute it. A
# stage whose stamp differs would be rebuilt by make tile or make top, so its files are stale.
# HANDOFF_ALLOW_STALE=1 writes the folder all the same, and the manifest names the stale stages.
handoff_stage_inputs = $(if $(filter synth,$(2)),tools/synth.tcl tools/tools.mk $(RTL_$(1)) $(SDC_$(1)) $(MACRO_LIBS_$(1)), \
  $(call stage_script,$(1),$(2)) $(stage_common) $(INPUTS_$(2)_$(1)) tools/tools.mk tools/pnr_hooks.tcl $(SDC_$(1)) \
  $(MACRO_LEFS_$(1)) $(MACRO_LIBS_$(1)) $(call product,$(1),$(3)))
# The settings are hashed as the stage rules write them, spaces and all.
handoff_synth_settings = $(PARAMETERS_$(1)) $(BLACKBOXES_$(1))
handoff_stage_settings = $(SETTINGS_$(1)) $(SETTINGS_$(2)_$(1)) $(SESSIONS_$(2)_$(1))
# $(1) name, $(2) stamp, $(3) inputs, $(4) settings
handoff_stamp_fresh = now=$$({ sha256sum $(3) /dev/null; echo '$(4)'; } 2>/dev/null | sha256sum) || now=unreadable; \
  test "$$now" = "$$(cat $(2) 2>/dev/null)" || echo "$(1)" >> $@.new;
# $(1) level, $(2) stage, $(3) earlier stage
handoff_stage_fresh = $(call handoff_stamp_fresh,$(1) $(2),$(BUILD)/$(1)/$(2).sha256,$(call handoff_stage_inputs,$(1),$(2),$(3)),$(if \
  $(filter synth,$(2)),$(call handoff_synth_settings,$(1)),$(call handoff_stage_settings,$(1),$(2))))
$(HANDOFF_WORK)/stale.txt: FORCE
	@mkdir -p $(HANDOFF_WORK)
	@rm -f $@.new && touch $@.new
	@$(foreach level,$(HANDOFF_LEVELS), \
	  $(call handoff_stage_fresh,$(level),synth,) \
	  $(foreach pair,$(call stage_pairs,$(level)), \
	    $(call handoff_stage_fresh,$(level),$(word 2,$(subst :, ,$(pair))),$(word 1,$(subst :, ,$(pair))))))
	@if [ -s $@.new ]; then \
	  echo "handoff: stale, these stages were built from other inputs than the tree's: $$(tr '\n' ' ' < $@.new)"; \
	  if [ "$(HANDOFF_ALLOW_STALE)" != 1 ]; then rm -f $@.new; echo "handoff: FAIL, rebuild with make tile and make top"; exit 1; fi; \
	else \
	  echo "handoff: every stage of $(HANDOFF_LEVELS) was built from the tree's inputs"; \
	fi
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Manifest
handoff_manifest = python3 flow/handoff/manifest.py write --root $(HANDOFF_DIR) --records $(HANDOFF_RECORDS) --out $(1) \
	  --stale $(HANDOFF_WORK)/stale.txt $(patsubst $(HANDOFF_DIR)/%,%,$(HANDOFF_FILES))

$(HANDOFF_DIR)/MANIFEST.rst: $(HANDOFF_WORK)/stale.txt $(HANDOFF_FILES) flow/handoff/manifest.py
	@$(call handoff_manifest,$@)

.PHONY: handoff
handoff: $(HANDOFF_DIR)/MANIFEST.rst
	@if [ -s $(HANDOFF_WORK)/stale.txt ]; then \
	  echo "handoff: written with stale stages ($$(tr '\n' ' ' < $(HANDOFF_WORK)/stale.txt| sed 's/ $$//')), as the manifest says"; \
	else \
	  echo "handoff: PASS, $(words $(HANDOFF_FILES)) files and the manifest in $(HANDOFF_DIR)"; \
	fi

# Tile model against flat timing
# The tile's timing model, in a wrapper of the same ports, is timed against the tile's netlist
# with its extracted parasitics, at each corner, under the same constraints. A port group whose
# model reads better than flat timing by more than LIBERTY_BETTER_PS fails, and so does an output
# group whose model reads worse by more than LIBERTY_OUTPUT_WORSE_PS, since its delay arcs would
# then carry a derate that the top applies again.
LIBERTY_CHECK_DIR ?= $(BUILD)/checks_timing/tile_liberty
LIBERTY_CORNERS := slow typical fast
LIBERTY_BETTER_PS := 0.6
LIBERTY_OUTPUT_WORSE_PS := 2.0
LIBERTY_SDC ?= constraints/cse_tile.func.sdc
LIBERTY_TILE_NETLIST ?= $(TILE_VIEWS)/cse_tile.v
LIBERTY_TILE_MODEL_DIR ?= $(TILE_VIEWS)
$(foreach corner,$(LIBERTY_CORNERS), \
  $(eval LIBERTY_TILE_SPEF_$(corner) ?= $(TILE_VIEWS)/cse_tile.$(corner).spef) \
  $(eval LIBERTY_TILE_MODEL_$(corner) ?= $(LIBERTY_TILE_MODEL_DIR)/cse_tile.$(corner).lib))
LIBERTY_LIBS_slow := $(LIB_SLOW)
LIBERTY_LIBS_typical := $(LIB_TYPICAL)
LIBERTY_LIBS_fast := $(LIB_FAST)
LIBERTY_WRAPPER = $(LIBERTY_CHECK_DIR)/cse_tile_model.v

# $(1) view (flat or model), $(2) corner
liberty_session = echo "check-tile-liberty: $(1) view, $(2) corner"; \
  LIBERTY_VIEW=$(1) LIBERTY_CORNER=$(2) LIBERTY_OUT=$(LIBERTY_CHECK_DIR)/$(1).$(2) LIBERTY_SDC=$(LIBERTY_SDC) \
  LIBERTY_LIBS="$(LIBERTY_LIBS_$(2)) $(if $(filter model,$(1)),$(LIBERTY_TILE_MODEL_$(2)))" \
  LIBERTY_NETLIST=$(if $(filter model,$(1)),$(LIBERTY_WRAPPER),$(LIBERTY_TILE_NETLIST)) \
  LIBERTY_TOP=$(if $(filter model,$(1)),cse_tile_model,cse_tile) LIBERTY_SPEF=$(LIBERTY_TILE_SPEF_$(2)) \
  $(call run_pnr,flow/handoff/liberty_check.tcl,$(LIBERTY_CHECK_DIR)/$(1).$(2).log) && \
  echo "check-tile-liberty: $(1) view, $(2) corner, $$(grep -c '^tile liberty: .* measured$$' \
    $(LIBERTY_CHECK_DIR)/$(1).$(2).log) groups measured" || \
  { echo "check-tile-liberty: the $(1) $(2) session stopped"; tail -3 $(LIBERTY_CHECK_DIR)/$(1).$(2).log; };

.PHONY: check-tile-liberty
check-tile-liberty:
	@mkdir -p $(LIBERTY_CHECK_DIR)
	@rm -f $(LIBERTY_CHECK_DIR)/*.result $(LIBERTY_CHECK_DIR)/*.rpt $(LIBERTY_WRAPPER)
	@python3 flow/handoff/model_wrapper.py --netlist $(LIBERTY_TILE_NETLIST) --cell cse_tile --name cse_tile_model \
	  --out $(LIBERTY_WRAPPER) || echo "check-tile-liberty: no wrapper for the model"
	@$(foreach view,flat model,$(foreach corner,$(LIBERTY_CORNERS),$(call liberty_session,$(view),$(corner))))
	@python3 flow/handoff/liberty_summary.py --dir $(LIBERTY_CHECK_DIR) --corners "$(LIBERTY_CORNERS)" \
	  --better $(LIBERTY_BETTER_PS) --output-worse $(LIBERTY_OUTPUT_WORSE_PS) \
	  --report $(LIBERTY_CHECK_DIR)/tile_liberty.rpt --input sdc=$(LIBERTY_SDC) \
	  --input netlist=$(LIBERTY_TILE_NETLIST) $(foreach corner,$(LIBERTY_CORNERS), \
	  --input spef_$(corner)=$(LIBERTY_TILE_SPEF_$(corner)) --input model_$(corner)=$(LIBERTY_TILE_MODEL_$(corner)))

# Bad cases
HANDOFF_CASES := $(BUILD)/checks_timing/cases

# An SDC that still sources an installed file must fail the hand-off's check of the written SDC.
.PHONY: handoff-sdc-case
handoff-sdc-case:
	@echo "handoff-sdc-case: checking tests/cases/handoff_sdc_sourced.sdc"
	@if ( $(call handoff_check_sdc,tests/cases/handoff_sdc_sourced.sdc) ); then \
	  echo "handoff-sdc-case: FAIL, the check passed an SDC that sources a file"; exit 1; fi
	@echo "handoff-sdc-case: PASS, the check failed on the sourced file"

# A change whose frozen layers name a layer that the technology lacks must fail the manifest.
# The manifest of a metal change lists the layers that it alters and leaves, and compares each file of the
# changed level with the base's.
.PHONY: handoff-frozen-case
handoff-frozen-case: $(HANDOFF_DIR)/MANIFEST.rst
	@mkdir -p $(HANDOFF_CASES)
	@echo "handoff-frozen-case: writing the manifest with tests/cases/handoff_frozen_unknown.toml"
	@if $(call handoff_manifest,$(HANDOFF_CASES)/MANIFEST.rst) --change tests/cases/handoff_frozen_unknown.toml \
	    --change-level cse_top --change-title "Trial metal change" --tech-lef $(TECH_LEF) \
	    > $(HANDOFF_CASES)/frozen_case.log 2>&1; then \
	  echo "handoff-frozen-case: FAIL, the manifest took an unknown frozen layer"; exit 1; fi
	@grep '^manifest: frozen layers M10 are no routing or cut layer' $(HANDOFF_CASES)/frozen_case.log && \
	  echo "handoff-frozen-case: PASS, the manifest failed on the unknown layer" || \
	  { cat $(HANDOFF_CASES)/frozen_case.log; echo "handoff-frozen-case: FAIL, the manifest failed for another cause"; exit 1; }

# An abstract whose two pins have swapped their shapes must fail the abstract comparison, though its
# sorted lines equal the base's. The swap is made on the abstract that the top hands off.
.PHONY: handoff-lef-case
handoff-lef-case:
	@$(call handoff_require,$(HANDOFF_LEF_BASE) $(HANDOFF_LEF_CHANGED))
	@mkdir -p $(HANDOFF_CASES)
	@python3 tests/cases/handoff_lef_pins_swapped.py $(HANDOFF_LEF_CHANGED) $(HANDOFF_CASES)/cse_top.pins_swapped.lef
	@if diff -q <(sort $(HANDOFF_LEF_BASE)) <(sort $(HANDOFF_CASES)/cse_top.pins_swapped.lef) > /dev/null; then \
	  echo "handoff-lef-case: its lines, sorted, equal the base's"; \
	else echo "handoff-lef-case: FAIL, the case's sorted lines differ from the base's"; exit 1; fi
	@echo "handoff-lef-case: comparing it with the base's abstract"
	@if python3 flow/handoff/lef_compare.py $(HANDOFF_LEF_BASE) $(HANDOFF_CASES)/cse_top.pins_swapped.lef \
	    --report $(HANDOFF_CASES)/lef_case.txt > $(HANDOFF_CASES)/lef_case.log 2>&1; then \
	  cat $(HANDOFF_CASES)/lef_case.log; echo "handoff-lef-case: FAIL, the comparison passed the swapped pins"; exit 1; fi
	@grep '^lef-compare: pin .* has other lines than the base' $(HANDOFF_CASES)/lef_case.log && \
	  grep -q '^lef-compare: FAIL, .* differs from .* in 2 places$$' $(HANDOFF_CASES)/lef_case.log && \
	  echo "handoff-lef-case: PASS, the comparison failed on the swapped pins" || \
	  { cat $(HANDOFF_CASES)/lef_case.log; echo "handoff-lef-case: FAIL, the comparison failed for another cause"; exit 1; }

# A model whose bank read data pins lost their arcs must fail the check.
.PHONY: tile-liberty-case
tile-liberty-case:
	@mkdir -p $(HANDOFF_CASES)
	@python3 tests/cases/handoff_liberty_no_arcs.py $(TILE_VIEWS)/cse_tile.slow.lib $(HANDOFF_CASES)/cse_tile.no_arcs.slow.lib
	@echo "tile-liberty-case: running check-tile-liberty on it"
	@if $(MAKE) --no-print-directory check-tile-liberty LIBERTY_CHECK_DIR=$(HANDOFF_CASES)/tile_liberty \
	    LIBERTY_TILE_MODEL_slow=$(HANDOFF_CASES)/cse_tile.no_arcs.slow.lib > $(HANDOFF_CASES)/tile_liberty_case.log 2>&1; then \
	  echo "tile-liberty-case: FAIL, the check passed on a model without arcs"; exit 1; fi
	@grep '^check-tile-liberty: model slow: no \(setup\|hold\) path for group bank_read_data' $(HANDOFF_CASES)/tile_liberty_case.log && \
	  echo "tile-liberty-case: PASS, the check failed on the missing arcs" || \
	  { tail -5 $(HANDOFF_CASES)/tile_liberty_case.log; echo "tile-liberty-case: FAIL, the check failed for another cause"; exit 1; }

# Models written at nominal delay, as up to release 1.1, must fail the check at every corner.
NOMINAL_CASE_DIR := $(HANDOFF_CASES)/nominal
NOMINAL_CASE_SCRIPT := tests/cases/tile_liberty_nominal.tcl

# $(1) corner
nominal_case_model = echo "tile-liberty-nominal-case: writing the $(1) model at nominal delay"; \
  CASE_CORNER=$(1) CASE_LIBS="$(LIBERTY_LIBS_$(1))" CASE_LAYOUT=$(BUILD)/cse_tile/finish.odb \
  CASE_SDC=constraints/cse_tile.views.sdc CASE_SPEF=$(TILE_VIEWS)/cse_tile.$(1).spef \
  CASE_OUT=$(NOMINAL_CASE_DIR)/cse_tile.$(1).lib \
  $(call run_pnr,$(NOMINAL_CASE_SCRIPT),$(NOMINAL_CASE_DIR)/model.$(1).log) || \
  { tail -5 $(NOMINAL_CASE_DIR)/model.$(1).log; echo "tile-liberty-nominal-case: FAIL, no $(1) model"; exit 1; };

.PHONY: tile-liberty-nominal-case
tile-liberty-nominal-case:
	@$(call handoff_require,$(BUILD)/cse_tile/finish.odb $(foreach corner,$(LIBERTY_CORNERS),$(TILE_VIEWS)/cse_tile.$(corner).spef))
	@mkdir -p $(NOMINAL_CASE_DIR)
	@$(foreach corner,$(LIBERTY_CORNERS),$(call nominal_case_model,$(corner)))
	@echo "tile-liberty-nominal-case: running check-tile-liberty on them"
	@if $(MAKE) --no-print-directory check-tile-liberty LIBERTY_CHECK_DIR=$(NOMINAL_CASE_DIR)/tile_liberty \
	    LIBERTY_TILE_MODEL_DIR=$(NOMINAL_CASE_DIR) > $(NOMINAL_CASE_DIR)/check.log 2>&1; then \
	  echo "tile-liberty-nominal-case: FAIL, the check passed on nominal models"; exit 1; fi
	@grep '^check-tile-liberty: .* better than flat' $(NOMINAL_CASE_DIR)/check.log
	@for corner in $(LIBERTY_CORNERS); do \
	  grep -q "^check-tile-liberty: $$corner: bank_read_data hold reads .* better than flat" $(NOMINAL_CASE_DIR)/check.log || \
	  { tail -5 $(NOMINAL_CASE_DIR)/check.log; echo "tile-liberty-nominal-case: FAIL, no $$corner hold failure at bank_read_data"; exit 1; }; \
	done
	@if grep '^check-tile-liberty: ' $(NOMINAL_CASE_DIR)/check.log | grep -v -e 'better than flat' -e ' view, [a-z]* corner' -e ': FAIL$$'; then \
	  echo "tile-liberty-nominal-case: FAIL, the check failed for another cause too"; exit 1; fi
	@echo "tile-liberty-nominal-case: PASS, the check failed on the nominal models at every corner"

# A slice register moved out of its column in the final tile must fail the slice report.
.PHONY: slice-moved-case
slice-moved-case:
	@$(call handoff_require,$(BUILD)/cse_tile/final.odb $(BUILD)/cse_tile/slices.tsv)
	@mkdir -p $(HANDOFF_CASES)/slices
	@echo "slice-moved-case: slice report on the final tile with one register moved"
	@if SLICE_PLAN_DIR=$(BUILD)/cse_tile SLICE_REPORTS=$(HANDOFF_CASES)/slices SLICE_STAGE=moved \
	    SLICE_LAYOUT=$(BUILD)/cse_tile/final.odb SLICE_EDIT=tests/cases/slice_register_moved.tcl \
	    $(call run_pnr,flow/handoff/slice_check.tcl,$(HANDOFF_CASES)/slice_moved_case.log); then \
	  echo "slice-moved-case: FAIL, the report passed with a register out of its column"; exit 1; fi
	@grep '^slice_register_moved:' $(HANDOFF_CASES)/slice_moved_case.log
	@grep '^slices: [0-9]* registers, 1 outside their columns, 0 missing' $(HANDOFF_CASES)/slice_moved_case.log && \
	  echo "slice-moved-case: PASS, the report failed on the moved register" || \
	  { tail -5 $(HANDOFF_CASES)/slice_moved_case.log; echo "slice-moved-case: FAIL, the report failed for another cause"; exit 1; }
