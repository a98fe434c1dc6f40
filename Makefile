# Charge-spreading engine flow

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

BUILD ?= build

include tools/tools.mk

# Platform
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

# LVT first: the first library gives the units and the base flavour.
VT_FLAVOURS := LVT RVT SLVT
corner_libs = $(foreach vt,$(VT_FLAVOURS), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
LIB_SLOW := $(call corner_libs,SS)
LIB_FAST := $(call corner_libs,FF)
LIB_TYPICAL := $(call corner_libs,TT)
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach tag,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)

SRAM_KIT_LEF := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
SRAM_LEF := $(BUILD)/views/fakeregfile_128x64.lef
SRAM_LIB := $(LIB_DIR)/fakeregfile_128x64.lib
SRAM_POWER_LIB := $(BUILD)/views/fakeregfile_128x64.power.lib
SRAM_MACRO_LIB := $(BUILD)/views/fakeregfile_128x64.macro.lib
SRAM_TREE_LIB := $(BUILD)/views/fakeregfile_128x64.tree.lib
# The top clocks every SRAM this much ahead of the registers that it faces. With 30 ps, a bank SRAM of one slot
# came 6.7 ps after its tile's earliest register at the fast corner (top-17). Base revision 1's tile tree spreads its
# registers over 34 ps at SS, its earliest about 10 ps before its mean, and at 35 ps the SRAMs of five slots came up to
# 9.3 ps after their tile's earliest register, and at 45 ps those of six slots up to 6.9 ps after it at FF, with the
# SRAMs 27 to 35 ps ahead of their tile's mean; at 55 ps one slot's still came 0.1 ps after it at FF, because the
# tile pins themselves spread over 15 ps. At 60 ps the SRAMs' read data still reach the tile no sooner than its
# budget's 135 ps after the clock (constraints/cse_tile.func.sdc).
SRAM_ADVANCE_NS := 0.060

export PLATFORM_DIR LIB_SLOW LIB_FAST LIB_TYPICAL TECH_LEF CELL_LEFS THREADS

# Levels
#
# A level L sets these variables, each written NAME_L:
#   RTL            synthesis sources
#   PARAMETERS     parameter overrides at synthesis, as NAME=VALUE
#   BLACKBOXES     modules that synthesis leaves as instances
#   MACRO_LEFS     LEF of macros and hardened blocks
#   MACRO_LIBS     their Liberty at the slow corner, MACRO_LIBS_FAST at the fast one
#   SDC            constraints that every stage reads
#   STAGES         stages after synth, in order; stage S runs flow/L/S.tcl, or else
#                  flow/common/S.tcl, and saves build/L/S.odb and build/L/S.def
#   INPUTS_S       further files that stage S reads besides its script and flow/common/stage_*.tcl
#   NEEDS          files of other levels that synthesis waits for, such as hand-off views
#   SETTINGS       NAME=VALUE pairs that every stage's scripts read from the environment;
#                  SETTINGS_S holds those of stage S alone
#   SESSIONS_S     runs stage S once for each word, as SESSION=word (one run by default)
# A stage reruns when the content of any of its inputs changes, the earlier stage's database
# and the level's settings included.

# The tile's own modules; the shared wrappers serve both levels.
TILE_MODULES := cse_tile cse_front cse_spline_axis cse_mul16 cse_rotator cse_lane
TILE_RTL := $(patsubst %,rtl/%.sv,$(TILE_MODULES))

# Hard tile
RTL_cse_tile        := $(TILE_RTL) rtl/cse_clock_gate.sv
PARAMETERS_cse_tile := POINTS=8
BLACKBOXES_cse_tile :=
MACRO_LEFS_cse_tile :=
MACRO_LIBS_cse_tile :=
MACRO_LIBS_FAST_cse_tile :=
SDC_cse_tile        := constraints/cse_tile.func.sdc
STAGES_cse_tile     := floorplan pdn scan place cts route finish views
INPUTS_scan_cse_tile  := flow/common/scan_swap.tcl
INPUTS_place_cse_tile := flow/cse_tile/slices.tcl flow/common/spares.tcl flow/common/scan_stitch.tcl \
  flow/common/slice_report.tcl flow/common/supply_connect.tcl
TILE_TIMING_SCRIPTS := flow/common/fast_scene.tcl flow/common/clock_latency.tcl flow/common/clock_report.tcl flow/common/timing_summary.tcl \
  flow/common/slice_report.tcl
INPUTS_cts_cse_tile   := $(TILE_TIMING_SCRIPTS)
INPUTS_route_cse_tile := $(TILE_TIMING_SCRIPTS) flow/common/route_check.tcl
INPUTS_finish_cse_tile := flow/common/gds_merge.py flow/common/picture.tcl
INPUTS_views_cse_tile := flow/common/views_read.tcl constraints/cse_tile.views.sdc
NEEDS_cse_tile      :=
SETTINGS_cse_tile   :=
SETTINGS_place_cse_tile := SCAN_CHAINS=core_clk:4 SCAN_PORT_BASE=0
# The router runs on 8 threads, every other stage on the 4 of tools.mk.
SETTINGS_route_cse_tile := ROUTE_THREADS=8
SETTINGS_views_cse_tile := VIEWS_SDC=constraints/cse_tile.views.sdc VIEWS_EXTRACTION=router
SESSIONS_views_cse_tile := slow typical fast

# Top, with the tile as a macro
TILE_VIEWS := $(BUILD)/cse_tile/views
# The tile's own RTL gives only its ports; its Liberty view takes the place of the body.
RTL_cse_top         := $(filter-out $(TILE_RTL),$(wildcard rtl/*.sv)) rtl/cse_tile.sv
PARAMETERS_cse_top  :=
BLACKBOXES_cse_top  := cse_tile
MACRO_LEFS_cse_top  := $(SRAM_LEF) $(TILE_VIEWS)/cse_tile.lef
MACRO_LIBS_cse_top  := $(SRAM_MACRO_LIB) $(TILE_VIEWS)/cse_tile.slow.lib
MACRO_LIBS_FAST_cse_top := $(SRAM_MACRO_LIB) $(TILE_VIEWS)/cse_tile.fast.lib
SDC_cse_top         := constraints/cse_top.func.sdc
STAGES_cse_top      := floorplan pdn scan place cts route eco finish views
INPUTS_scan_cse_top := flow/common/scan_swap.tcl
INPUTS_pdn_cse_top := flow/cse_top/middle_channel.tcl
INPUTS_place_cse_top := flow/common/spares.tcl flow/common/scan_stitch.tcl flow/cse_top/middle_channel.tcl flow/cse_top/drain_slices.tcl \
  flow/common/supply_connect.tcl flow/cse_top/metal_revision.tcl
TOP_TIMING_SCRIPTS := flow/common/fast_scene.tcl flow/common/clock_latency.tcl flow/common/clock_report.tcl flow/common/timing_summary.tcl
INPUTS_cts_cse_top  := $(TOP_TIMING_SCRIPTS) $(SRAM_TREE_LIB)
INPUTS_route_cse_top := $(TOP_TIMING_SCRIPTS) flow/common/routed_constraints.tcl flow/common/route_check.tcl
INPUTS_eco_cse_top := $(TOP_TIMING_SCRIPTS) flow/common/reroute.tcl flow/common/routed_constraints.tcl flow/common/route_check.tcl \
  flow/cse_top/port_hold_trim.tcl flow/cse_top/hold_chains.tcl flow/common/kit_parasitics.tcl flow/common/kit_extract.tcl \
  flow/cse_top/corner_sessions.tcl flow/cse_top/corner_timing.tcl constraints/cse_top.shift.sdc
INPUTS_finish_cse_top := flow/common/gds_merge.py flow/cse_top/picture.tcl $(BUILD)/cse_tile/final.gds
INPUTS_views_cse_top := flow/common/views_read.tcl flow/common/kit_extract.tcl flow/cse_top/abstract_keepout.tcl
SETTINGS_views_cse_top := VIEWS_EXTRACTION=kit
# The tile's views stage writes the LEF, the slow and the fast Liberty together.
NEEDS_cse_top       := $(TILE_VIEWS)/cse_tile.lef
SETTINGS_cse_top    := TILE_LEF=$(TILE_VIEWS)/cse_tile.lef
SETTINGS_place_cse_top := SCAN_CHAINS="core_clk:3 fabric_clk:1" SCAN_PORT_BASE=32
SETTINGS_cts_cse_top := MACRO_LIBS="$(SRAM_TREE_LIB) $(TILE_VIEWS)/cse_tile.slow.lib" \
  MACRO_LIBS_FAST="$(SRAM_TREE_LIB) $(TILE_VIEWS)/cse_tile.fast.lib"
SETTINGS_route_cse_top := ROUTE_THREADS=8
SETTINGS_eco_cse_top := ROUTE_THREADS=8 SHIFT_SDC=constraints/cse_top.shift.sdc
# The platform's register file has no layout, so its cells stay empty in the GDS.
SETTINGS_finish_cse_top := MACRO_GDS=$(BUILD)/cse_tile/final.gds EMPTY_CELLS=fakeregfile_128x64
SESSIONS_views_cse_top := slow fast

LEVELS := cse_tile cse_top

# Stamps
# A stamp holds the sha256 of a stage's inputs and is rewritten only when that changes, so make
# reruns a stage for a change of content, never for a newer date alone.
stamp = mkdir -p $(dir $(1)) && { sha256sum $(2) /dev/null; echo '$(3)'; } | sha256sum > $(1).new && \
  if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi

stage_script = $(firstword $(wildcard flow/$(1)/$(2).tcl) flow/common/$(2).tcl)
stage_common := $(wildcard flow/common/stage_*.tcl)
session_log = $(if $(filter $(1),$(2)),$(1),$(1).$(2)).log
stage_pairs = $(filter-out %:,$(join $(addsuffix :,synth $(STAGES_$(1))),$(STAGES_$(1))))
product = $(BUILD)/$(1)/$(if $(filter synth,$(2)),synth.v,$(if $(filter views,$(2)),views/$(1).lef,$(2).odb))

# Environment of a level's stages
level_env = LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) SDC=$(SDC_$(1)) \
  MACRO_LEFS="$(MACRO_LEFS_$(1))" MACRO_LIBS="$(MACRO_LIBS_$(1))" \
  MACRO_LIBS_FAST="$(MACRO_LIBS_FAST_$(1))" $(SETTINGS_$(1))

# $(1) level
define synth_rules
$(BUILD)/$(1)/synth.sha256: $(NEEDS_$(1)) FORCE
	@$$(call stamp,$$@,tools/synth.tcl tools/tools.mk $(RTL_$(1)) $(SDC_$(1)) $(MACRO_LIBS_$(1)),$(PARAMETERS_$(1)) $(BLACKBOXES_$(1)))

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.sha256
	@echo "$(1): synth"
	@mkdir -p $(BUILD)/$(1)/reports
	@$(call level_env,$(1)) SYNTH_TOP=$(1) SYNTH_OUT=$(BUILD)/$(1) SYNTH_RTL="$(RTL_$(1))" \
	  SYNTH_SDC=$(SDC_$(1)) SYNTH_PARAMETERS="$(PARAMETERS_$(1))" SYNTH_BLACKBOXES="$(BLACKBOXES_$(1))" \
	  SYNTH_MACRO_LIBS="$(MACRO_LIBS_$(1))" $$(call run_synth,$(BUILD)/$(1)/synth.log) || \
	  { tail -20 $(BUILD)/$(1)/synth.log; exit 1; }

$(1)-synth: $(BUILD)/$(1)/synth.v
endef

# $(1) level, $(2) stage, $(3) earlier stage
define stage_rules
$(BUILD)/$(1)/$(2).sha256: $(call product,$(1),$(3)) FORCE
	@$$(call stamp,$$@,$(call stage_script,$(1),$(2)) $(stage_common) $(INPUTS_$(2)_$(1)) tools/tools.mk tools/pnr_hooks.tcl $(SDC_$(1)) $(MACRO_LEFS_$(1)) $(MACRO_LIBS_$(1)) $(call product,$(1),$(3)),$(SETTINGS_$(1)) $(SETTINGS_$(2)_$(1)) $(SESSIONS_$(2)_$(1)))

$(call product,$(1),$(2)): $(BUILD)/$(1)/$(2).sha256
	@echo "$(1): $(2)"
	@mkdir -p $(BUILD)/$(1)/reports
	@$(foreach session,$(or $(SESSIONS_$(2)_$(1)),$(2)), \
	  $(call level_env,$(1)) $(SETTINGS_$(2)_$(1)) STAGE=$(2) IN_STAGE=$(3) SESSION=$(session) \
	    $$(call run_pnr,$(call stage_script,$(1),$(2)),$(BUILD)/$(1)/$(call session_log,$(2),$(session))) || \
	    { tail -20 $(BUILD)/$(1)/$(call session_log,$(2),$(session)); exit 1; };)

$(1)-$(2): $(call product,$(1),$(2))
endef

# The top's stages read the SRAM's macro view and abstract, and its tree stage the SRAM's tree view.
$(BUILD)/cse_top/synth.sha256: $(SRAM_MACRO_LIB)
$(BUILD)/cse_top/floorplan.sha256: $(SRAM_LEF)
$(BUILD)/cse_top/cts.sha256: $(SRAM_TREE_LIB)

$(foreach level,$(LEVELS), \
  $(eval $(call synth_rules,$(level))) \
  $(foreach pair,$(call stage_pairs,$(level)), \
    $(eval $(call stage_rules,$(level),$(word 2,$(subst :, ,$(pair))),$(word 1,$(subst :, ,$(pair)))))))

# Pictures
# $(1) level; the picture runs flow/L/picture.tcl, or else flow/common/picture.tcl
define picture_rules
$(BUILD)/$(1)/place.png: $(BUILD)/$(1)/place.odb $(call stage_script,$(1),picture)
	@echo "$(1): picture"
	@$(call level_env,$(1)) PICTURE_DEF=$(BUILD)/$(1)/place.def PICTURE_PNG=$$@ \
	  $$(call run_picture,$(call stage_script,$(1),picture),$(BUILD)/$(1)/picture.log)

$(1)-picture: $(BUILD)/$(1)/place.png
endef

$(foreach level,$(LEVELS),$(eval $(call picture_rules,$(level))))

# The routed top's picture with its spare clusters marked
$(BUILD)/cse_top/spares.png: $(BUILD)/cse_top/final.def $(BUILD)/cse_top/final.png flow/cse_top/spares_picture.py
	@$(or $(PYTHON_EXE),python3) flow/cse_top/spares_picture.py $(BUILD)/cse_top/final.def $(BUILD)/cse_top/final.png $@

cse_top-spares-picture: $(BUILD)/cse_top/spares.png

# The routed tile's clock tree with the spares' branch, kept in doc/images
doc/images/cse_tile_clock.png: $(BUILD)/cse_tile/final.def flow/cse_tile/clock_picture.py
	@$(or $(PYTHON_EXE),python3) flow/cse_tile/clock_picture.py $(BUILD)/cse_tile/final.def $@ $(CELL_LEFS)

tile-clock-picture: doc/images/cse_tile_clock.png

# Targets
.PHONY: all tile top ci ci-flow clean FORCE cse_top-spares-picture tile-clock-picture $(foreach level,$(LEVELS),$(level)-synth $(level)-picture $(addprefix $(level)-,$(STAGES_$(level))))
FORCE:

all: tile top trial

tile: $(foreach stage,synth $(STAGES_cse_tile),$(call product,cse_tile,$(stage))) $(BUILD)/cse_tile/place.png

top: $(foreach stage,synth $(STAGES_cse_top),$(call product,cse_top,$(stage))) $(BUILD)/cse_top/place.png \
  $(SRAM_POWER_LIB)

# CI runs every level at full size through its last stage, and the top's trial metal change, and keeps a summary.
ci-flow: tile top trial
	@mkdir -p $(BUILD)/ci
	@for level in $(LEVELS) cse_top_trial; do \
	  echo "== $$level"; cat $(BUILD)/$$level/reports/*.summary.rpt 2>/dev/null || true; \
	done | tee $(BUILD)/ci/flow.rpt

clean:
	rm -rf $(addprefix $(BUILD)/,$(LEVELS) ci)

# Model checking of the lane pipeline and the clock-crossing handshakes (outside CI)
.PHONY: model
model:
	bash model/murphi/run.sh

# Checks for CI

# Netlist of each level that the equivalence check proves
EQUIV_STAGE_cse_tile := finish
EQUIV_STAGE_cse_top  := finish
EQUIV_DIR := $(realpath $(BUILD))/equiv
FLOORPLAN_LOG_DIR ?= $(BUILD)/ci

.PHONY: equiv-cse_tile equiv-cse_top check-floorplan-cse_tile check-floorplan-cse_top

# $(1) level
define ci_check_rules
equiv-$(1): $(BUILD)/$(1)/synth.v $(call product,$(1),$(EQUIV_STAGE_$(1)))
	@echo "$(1): equivalence of $(EQUIV_STAGE_$(1)).odb with the RTL"
	@$$(call run_equiv,$(1),$(BUILD)/$(1)/$(EQUIV_STAGE_$(1)).odb,$(EQUIV_DIR))

# CHECK_DEF names another layout, such as a bad case from tests/cases, and FLOORPLAN_LOG_DIR the log's folder.
check-floorplan-$(1):
	@mkdir -p $$(FLOORPLAN_LOG_DIR)
	@$(call level_env,$(1)) CHECK_DEF=$$(or $$(CHECK_DEF),$(BUILD)/$(1)/place.def) \
	  $$(call run_pnr,flow/$(1)/check_floorplan.tcl,$$(FLOORPLAN_LOG_DIR)/check_floorplan-$(1).log) && status=0 || status=$$$$?; \
	  grep '^check:' $$(FLOORPLAN_LOG_DIR)/check_floorplan-$(1).log; exit $$$$status
endef

$(foreach level,$(LEVELS),$(eval $(call ci_check_rules,$(level))))

# SRAM abstract whose supply stripes keep the M4 spacing to its pins (see flow/common/sram_view.py)
$(SRAM_LEF): $(SRAM_KIT_LEF) flow/common/sram_view.py
	@mkdir -p $(dir $@)
	@python3 flow/common/sram_view.py abstract $(SRAM_KIT_LEF) $@

# SRAM view for power analysis, without the platform's placeholder energies
$(SRAM_POWER_LIB): $(SRAM_LIB) flow/common/sram_view.py
	@mkdir -p $(dir $@)
	@python3 flow/common/sram_view.py power $(SRAM_LIB) $@

# SRAM view for the layout's timing, which marks the cell as a macro
$(SRAM_MACRO_LIB): $(SRAM_LIB) flow/common/sram_view.py
	@mkdir -p $(dir $@)
	@python3 flow/common/sram_view.py macro $(SRAM_LIB) $@

# SRAM view for the top's clock tree, whose clock pins carry the advance as insertion delay
$(BUILD)/views/sram_advance.sha256: FORCE
	@$(call stamp,$@,,$(SRAM_ADVANCE_NS))

$(SRAM_TREE_LIB): $(SRAM_MACRO_LIB) flow/common/sram_view.py $(BUILD)/views/sram_advance.sha256
	@mkdir -p $(dir $@)
	@python3 flow/common/sram_view.py tree $(SRAM_ADVANCE_NS) $(SRAM_MACRO_LIB) $@

# Whole sign-off: every level from its sources to GDS, the sign-off command on the tile and then the top, and the
# project's own checks. Each step runs even when an earlier one fails, and the last line counts them.
.PHONY: signoff
signoff:
	@mkdir -p $(BUILD)/signoff_steps
	@BUILD=$(BUILD) bash flow/signoff_steps.sh

# Own checks that sign-off does not make, one make include each
include $(wildcard checks/*.mk)

# Trial metal change of the top, on the routed base, never released
include flow/cse_top_trial/trial.mk

# Hand-off folder, manifest and the checks of the tile's model and slices
include flow/handoff/handoff.mk

ci:
	@mkdir -p $(BUILD)/ci
	@BUILD=$(BUILD) bash flow/ci_steps.sh
