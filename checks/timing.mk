# Timing checks beside sign-off

CHECKS_TIMING := $(BUILD)/checks_timing
TOP_VIEWS := $(BUILD)/cse_top/views
TILE_COPIES := $(foreach index,0 1 2 3 4 5 6 7,u_tile$(index))
TILE_MODEL_slow ?= $(TILE_VIEWS)/cse_tile.slow.lib
TILE_MODEL_fast ?= $(TILE_VIEWS)/cse_tile.fast.lib

.PHONY: check-flat-timing check-slvt check-clock-tree

# Top netlist and parasitics
# The routed top's views are taken once they exist. Until then the netlist and parasitics are
# written from the latest layout of the top, estimated from its placement where it is not routed.
TOP_LAYOUT ?= $(firstword $(wildcard $(BUILD)/cse_top/route.odb $(BUILD)/cse_top/cts.odb) $(BUILD)/cse_top/place.odb)
TOP_FROM_LAYOUT := $(CHECKS_TIMING)/top/cse_top
ifneq ($(wildcard $(TOP_VIEWS)/cse_top.v),)
TOP_NETLIST ?= $(TOP_VIEWS)/cse_top.v
TOP_SPEF_slow ?= $(TOP_VIEWS)/cse_top.slow.spef
TOP_SPEF_fast ?= $(TOP_VIEWS)/cse_top.fast.spef
TOP_TREE ?= 1
TOP_SOURCE = extracted, the routed top's views
else
TOP_NETLIST ?= $(TOP_FROM_LAYOUT).v
TOP_SPEF_slow ?= $(TOP_FROM_LAYOUT).spef
TOP_SPEF_fast ?= $(TOP_FROM_LAYOUT).spef
TOP_TREE ?= $(if $(filter %/place.odb,$(TOP_LAYOUT)),0,1)
TOP_SOURCE = $$(cat $(TOP_FROM_LAYOUT).source 2>/dev/null)
endif

# Write the top's netlist and parasitics from its layout
# A failed write leaves no files behind, so that each check then fails on the missing input.
TOP_FROM_LAYOUT_FILES := $(if $(filter $(TOP_FROM_LAYOUT).%,$(TOP_NETLIST) $(TOP_SPEF_slow) $(TOP_SPEF_fast)), \
  $(addprefix $(TOP_FROM_LAYOUT).,v spef source))

$(TOP_FROM_LAYOUT).sha256: FORCE
	@$(call stamp,$@,$(wildcard $(TOP_LAYOUT)) checks/flat_timing/top_parasitics.tcl,$(TOP_LAYOUT))

$(TOP_FROM_LAYOUT).v $(TOP_FROM_LAYOUT).spef $(TOP_FROM_LAYOUT).source &: $(TOP_FROM_LAYOUT).sha256
	@echo "checks: top netlist and parasitics from $(TOP_LAYOUT)"
	@mkdir -p $(dir $@)
	@FLAT_TOP_LAYOUT=$(TOP_LAYOUT) FLAT_TOP_OUT=$(TOP_FROM_LAYOUT) FLAT_LIBS="$(LIB_SLOW) $(MACRO_LIBS_cse_top)" \
	  $(call run_pnr,checks/flat_timing/top_parasitics.tcl,$(CHECKS_TIMING)/top/top_parasitics.log) || \
	  { echo "checks: the top's netlist could not be written"; tail -3 $(CHECKS_TIMING)/top/top_parasitics.log; \
	    rm -f $(TOP_FROM_LAYOUT).v $(TOP_FROM_LAYOUT).spef $(TOP_FROM_LAYOUT).source; }

# Flat timing
FLAT_DIR ?= $(CHECKS_TIMING)/flat_timing
FLAT_MODES := func shift
FLAT_CORNERS := slow fast
FLAT_TILE_NETLIST ?= $(TILE_VIEWS)/cse_tile.v
FLAT_TILE_SPEF_slow ?= $(TILE_VIEWS)/cse_tile.slow.spef
FLAT_TILE_SPEF_fast ?= $(TILE_VIEWS)/cse_tile.fast.spef
FLAT_LIBS_slow := $(LIB_SLOW) $(SRAM_MACRO_LIB)
FLAT_LIBS_fast := $(LIB_FAST) $(SRAM_MACRO_LIB)
FLAT_SDC_func ?= constraints/cse_top.func.sdc
FLAT_SDC_shift ?= constraints/cse_top.shift.sdc

# Every port keeps this much hold beyond the uncertainty, in both views
FLAT_PORT_HOLD_PS := 2.1

# $(1) view (flat or model), $(2) mode, $(3) corner
flat_session = echo "check-flat-timing: $(1) view, $(2) mode, $(3) corner"; \
  FLAT_VIEW=$(1) FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_OUT=$(FLAT_DIR)/$(1).$(2).$(3) \
  FLAT_LIBS="$(FLAT_LIBS_$(3)) $(if $(filter model,$(1)),$(TILE_MODEL_$(3)))" FLAT_SDC=$(FLAT_SDC_$(2)) \
  FLAT_TOP_NETLIST=$(TOP_NETLIST) FLAT_TOP_SPEF=$(TOP_SPEF_$(3)) FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) \
  FLAT_TILE_SPEF=$(FLAT_TILE_SPEF_$(3)) FLAT_TILES="$(TILE_COPIES)" FLAT_TREE=$(TOP_TREE) \
  $(call run_pnr,checks/flat_timing/flat_timing.tcl,$(FLAT_DIR)/$(1).$(2).$(3).log) || \
  { echo "check-flat-timing: the session stopped"; tail -3 $(FLAT_DIR)/$(1).$(2).$(3).log; };

check-flat-timing: $(TOP_FROM_LAYOUT_FILES)
	@mkdir -p $(FLAT_DIR)
	@rm -f $(FLAT_DIR)/*.result $(FLAT_DIR)/*.ports
	@$(foreach view,flat model,$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS), \
	  $(call flat_session,$(view),$(mode),$(corner)))))
	@python3 checks/flat_timing/summary.py --dir $(FLAT_DIR) --modes "$(FLAT_MODES)" --corners "$(FLAT_CORNERS)" \
	  --input top_netlist=$(TOP_NETLIST) --input top_spef_slow=$(TOP_SPEF_slow) --input top_spef_fast=$(TOP_SPEF_fast) \
	  --input tile_netlist=$(FLAT_TILE_NETLIST) --input tile_spef_slow=$(FLAT_TILE_SPEF_slow) \
	  --input tile_spef_fast=$(FLAT_TILE_SPEF_fast) --input tile_model_slow=$(TILE_MODEL_slow) \
	  --input tile_model_fast=$(TILE_MODEL_fast) --input sdc_func=$(FLAT_SDC_func) --input sdc_shift=$(FLAT_SDC_shift) \
	  --top-source "$(TOP_SOURCE)" --port-hold-margin $(FLAT_PORT_HOLD_PS)

# Bad case for the ports' hold
# One input's least delay is cut in a copy of the functional constraints, so that the model view at the fast corner
# of the last passing check reads it at 1 ps, below the margin and above zero. The check must fail on that port
# and on no other.
FLAT_CASE_DIR := $(CHECKS_TIMING)/cases/flat_port_hold
FLAT_CASE_PORT ?= particle_data[23]
.PHONY: flat-port-hold-case

flat-port-hold-case:
	@mkdir -p $(FLAT_CASE_DIR)
	@python3 tests/cases/flat_port_hold_short.py constraints/cse_top.func.sdc $(FLAT_CASE_DIR)/cse_top.func.sdc \
	  --port '$(FLAT_CASE_PORT)' --ports $(FLAT_DIR)/model.func.fast.ports --to 1.0
	@if $(MAKE) --no-print-directory check-flat-timing FLAT_MODES=func FLAT_DIR=$(FLAT_CASE_DIR) \
	  FLAT_SDC_func=$(FLAT_CASE_DIR)/cse_top.func.sdc > $(FLAT_CASE_DIR)/check.log 2>&1; then \
	  echo "flat-port-hold-case: FAIL, the check passed on the cut budget"; exit 1; fi
	@grep '^fault' $(FLAT_CASE_DIR)/check.log || { tail -5 $(FLAT_CASE_DIR)/check.log; exit 1; }
	@# A session's hold slack may fail as well, where the flat view reads the port below zero and its path is the worst
	@if grep '^fault' $(FLAT_CASE_DIR)/check.log | grep -vF ': $(FLAT_CASE_PORT) hold' | grep -v ': hold slack ' | grep -q .; then \
	  echo "flat-port-hold-case: FAIL, the check also failed for another reason"; exit 1; fi
	@if grep '^fault' $(FLAT_CASE_DIR)/check.log | grep -q ': hold slack ' && \
	  grep -E '^  flat [a-z]+ fast hold ' $(FLAT_CASE_DIR)/check.log | grep -vqF ' $(FLAT_CASE_PORT) -> '; then \
	  echo "flat-port-hold-case: FAIL, a session's hold fails on a path from another port"; exit 1; fi
	@echo "flat-port-hold-case: PASS, the check failed on $(FLAT_CASE_PORT) alone"

# SLVT share
SLVT_DIR := $(CHECKS_TIMING)/slvt_share
SLVT_TILE_NETLIST ?= $(TILE_VIEWS)/cse_tile.v
SLVT_TOP_NETLIST ?= $(TOP_NETLIST)

check-slvt: $(filter $(TOP_FROM_LAYOUT).v,$(SLVT_TOP_NETLIST))
	@mkdir -p $(SLVT_DIR)
	@python3 checks/slvt_share/slvt_share.py --tile $(SLVT_TILE_NETLIST) --top $(SLVT_TOP_NETLIST) \
	  --lef $(CELL_LEFS) --limit 25 --report $(SLVT_DIR)/slvt_share.rpt

# Clock tree
# Registers on port paths must lie within 5% of the period or 30 ps of the mean arrival,
# whichever is less, at every corner.
CLOCK_DIR := $(CHECKS_TIMING)/clock_tree
CLOCK_LAYOUT_cse_tile ?= $(BUILD)/cse_tile/route.odb
CLOCK_LAYOUT_cse_top ?= $(BUILD)/cse_top/route.odb
CLOCK_LEVELS ?= cse_tile cse_top
# The tile's slice registers, which no spare flop may share a clock buffer with
CLOCK_SLICES_cse_tile ?= $(BUILD)/cse_tile/slices.tsv
# Levels whose spare flops must keep a branch of their own within the others' spread; the others
# only report them.
CLOCK_SPARE_LEVELS ?= cse_tile

# $(1) level
clock_session = echo "check-clock-tree: $(1) from $(CLOCK_LAYOUT_$(1))"; \
  $(call level_env,$(1)) CLOCK_LEVEL=$(1) CLOCK_LAYOUT=$(CLOCK_LAYOUT_$(1)) CLOCK_SDC=constraints/$(1).func.sdc \
  CLOCK_SLICES=$(CLOCK_SLICES_$(1)) CLOCK_SPARE_RULES=$(if $(filter $(1),$(CLOCK_SPARE_LEVELS)),1,0) \
  CLOCK_DIR=$(CLOCK_DIR) CLOCK_SKEW_PERCENT=5 CLOCK_SKEW_PS=30 \
  CLOCK_TILE_MODEL_slow=$(TILE_MODEL_slow) CLOCK_TILE_MODEL_fast=$(TILE_MODEL_fast) \
  $(call run_pnr,checks/clock_tree/clock_tree.tcl,$(CLOCK_DIR)/$(1).log) || \
  { echo "check-clock-tree: the $(1) session stopped"; tail -3 $(CLOCK_DIR)/$(1).log; };

check-clock-tree:
	@mkdir -p $(CLOCK_DIR)
	@rm -f $(CLOCK_DIR)/*.result
	@$(foreach level,$(CLOCK_LEVELS),$(call clock_session,$(level)))
	@python3 checks/clock_tree/summary.py --dir $(CLOCK_DIR) --levels "$(CLOCK_LEVELS)" \
	  $(foreach level,$(CLOCK_LEVELS),--input $(level)=$(CLOCK_LAYOUT_$(level)))

# Bad case for the clock tree check
# The copy of the routed tile has one clock branch built of RVT buffers. The routed tile is read
# as it stands and never rebuilt from here.
CASES_DIR := $(CHECKS_TIMING)/cases
.PHONY: clock-slow-branch-case clock-spare-late-case

clock-slow-branch-case:
	@mkdir -p $(CASES_DIR)
	@CASE_LAYOUT=$(BUILD)/cse_tile/route.odb CASE_OUT=$(CASES_DIR)/cse_tile.slow_branch.odb \
	  $(call run_pnr,tests/cases/clock_slow_branch.tcl,$(CASES_DIR)/clock_slow_branch.log) || \
	  { tail -3 $(CASES_DIR)/clock_slow_branch.log; exit 1; }
	@grep '^clock_slow_branch:' $(CASES_DIR)/clock_slow_branch.log

# Bad case for the spare flops' balance
# The copy of the routed tile has the leaf buffer of one spare cluster in RVT, so that its spare
# flops come after every other register.
clock-spare-late-case:
	@mkdir -p $(CASES_DIR)
	@CASE_LAYOUT=$(BUILD)/cse_tile/route.odb CASE_OUT=$(CASES_DIR)/cse_tile.spare_late.odb \
	  $(call run_pnr,tests/cases/clock_spare_late.tcl,$(CASES_DIR)/clock_spare_late.log) || \
	  { tail -3 $(CASES_DIR)/clock_spare_late.log; exit 1; }
	@grep '^clock_spare_late:' $(CASES_DIR)/clock_spare_late.log
