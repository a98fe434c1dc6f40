# Scan shift and four-state reset simulations

CHECKS_DIR := $(BUILD)/checks
CHECK_TIME_LIMIT := 1200

# Inputs. A bad case from tests/cases replaces one of them on the command line.
CHECK_TILE_NETLIST ?= $(BUILD)/cse_tile/views/cse_tile.v
CHECK_TILE_CHAINS  ?= $(BUILD)/cse_tile/reports/scan_chains.rpt
CHECK_TOP_CHAINS   ?= $(BUILD)/cse_top/reports/scan_chains.rpt
CHECK_TOP_DB       ?= $(BUILD)/cse_top/place.odb

# The routed top's netlist where it exists, or else one written here from the placed top
PLACED_TOP_NETLIST := $(CHECKS_DIR)/top/cse_top.v
CHECK_TOP_NETLIST  ?= $(or $(wildcard $(BUILD)/cse_top/views/cse_top.v),$(PLACED_TOP_NETLIST))
TOP_NETLIST_STEP = $(if $(filter $(PLACED_TOP_NETLIST),$(CHECK_TOP_NETLIST)),check-top-netlist)

# Cell models
# The kit has Verilog models of its RVT cells only, so the LVT and SLVT cells are wrapped around
# them. The clock gate comes from the testbench's own model, which is read before the kit's.
CELL_MODEL_DIR = $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS = $(addprefix $(CELL_MODEL_DIR)/,asap7sc7p5t_SEQ_RVT_TT_220101.v \
  asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
  asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v empty.v)
CELL_FLAVOURS = $(CHECKS_DIR)/cells/flavours.v
CELL_LIBRARY = $(call sim_library,$(CELL_FLAVOURS) $(CELL_MODELS))
GATE_MODEL := tb/models/ICGx1_ASAP7_75t_R.sv
SRAM_MODEL := tb/models/fakeregfile_128x64.sv
# The netlists get the tie cells from the kit's models, the top's RTL from these.
TIE_MODELS := tb/models/TIEHIx1_ASAP7_75t_L.sv tb/models/TIELOx1_ASAP7_75t_L.sv

make_flavours = mkdir -p $(dir $(CELL_FLAVOURS)) && \
  python3 checks/scan_shift/cell_flavours.py --out $(CELL_FLAVOURS) $(CELL_MODELS)

# Fail with a message when an input is missing
# $(call require,CHECK,FILES)
require = for file in $(2); do \
  test -f $$file || { echo "$(1): FAIL, $$file is missing"; exit 1; }; done

# Run a simulation with a time limit, keep its log and its time and memory, and set status
# $(call simulate,FOLDER,RUN,LIST,TOP)
simulate = rm -f $(1)/sim.log $(1)/usage; \
  /usr/bin/time -f '%e %M' -o $(1)/usage timeout $(CHECK_TIME_LIMIT) $(call $(2),$(3),$(4)) 2>&1 | \
  tee $(1)/sim.log | sed -u -e '/^chain /d' -e '/^output /d' && status=0 || status=$$?

.PHONY: check-top-netlist check-scan-shift check-four-state

# Netlist of the placed top
check-top-netlist:
	@test -f $(CHECK_TOP_DB) || { echo "check: FAIL, $(CHECK_TOP_DB) is missing, so no top netlist"; exit 1; }
	@mkdir -p $(dir $(PLACED_TOP_NETLIST))
	@echo "check: writing the top's netlist from $(CHECK_TOP_DB)"
	@NETLIST_DB=$(CHECK_TOP_DB) NETLIST_OUT=$(PLACED_TOP_NETLIST).$$$$ \
	  $(call run_pnr,checks/scan_shift/write_netlist.tcl,$(CHECKS_DIR)/top/netlist.log) && \
	  mv $(PLACED_TOP_NETLIST).$$$$ $(PLACED_TOP_NETLIST) || \
	  { tail -5 $(CHECKS_DIR)/top/netlist.log; echo "check: FAIL, no top netlist written"; exit 1; }

# Scan shift
SCAN_DIR := $(CHECKS_DIR)/scan_shift
SCAN_LEVELS := cse_tile cse_top

SCAN_NETLISTS_cse_tile = $(CHECK_TILE_NETLIST)
SCAN_REPORTS_cse_tile  = $(CHECK_TILE_CHAINS)
SCAN_TRACE_cse_tile    = --report $(CHECK_TILE_CHAINS)
SCAN_MODELS_cse_tile   = $(GATE_MODEL)

SCAN_NETLISTS_cse_top = $(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST)
SCAN_REPORTS_cse_top  = $(CHECK_TOP_CHAINS) $(CHECK_TILE_CHAINS)
SCAN_TRACE_cse_top    = --report $(CHECK_TOP_CHAINS) --block cse_tile=$(CHECK_TILE_CHAINS)=4
SCAN_MODELS_cse_top   = $(SRAM_MODEL) $(GATE_MODEL)

check-scan-shift:
	@failed=""; \
	for level in $(SCAN_LEVELS); do \
	  $(MAKE) --no-print-directory check-scan-shift-$$level || failed="$$failed $$level"; \
	done; \
	if [ -z "$$failed" ]; then echo "check-scan-shift: PASS"; else echo "check-scan-shift: FAIL ($${failed# })"; exit 1; fi

check-scan-shift-cse_top: $(TOP_NETLIST_STEP)

# Trace the chains for their polarity, then shift through all of them at once
$(addprefix check-scan-shift-,$(SCAN_LEVELS)): check-scan-shift-%:
	@$(call require,scan shift $*,$(SCAN_NETLISTS_$*) $(SCAN_REPORTS_$*))
	@mkdir -p $(SCAN_DIR)/$* && rm -f $(SCAN_DIR)/$*/chains.*
	@$(make_flavours)
	@echo "scan shift $*: tracing the chains of $(firstword $(SCAN_NETLISTS_$*))"
	@python3 checks/scan_shift/trace_chains.py --top $* $(addprefix --netlist ,$(SCAN_NETLISTS_$*)) \
	  $(SCAN_TRACE_$*) --tsv $(SCAN_DIR)/$*/chains.tsv --include $(SCAN_DIR)/$*/chains.svh || \
	  test -f $(SCAN_DIR)/$*/chains.svh || { echo "scan shift $*: FAIL, chains not traced"; exit 1; }
	@printf '%s\n' $(call sim_include,$(SCAN_DIR)/$*) checks/scan_shift/scan_shift_check.sv \
	  checks/scan_shift/scan_tb_$(subst cse_,,$*).sv $(SCAN_NETLISTS_$*) $(SCAN_MODELS_$*) \
	  $(CELL_LIBRARY) > $(SCAN_DIR)/$*/files.f
	@echo "scan shift $*: shifting through every chain"
	@$(call simulate,$(SCAN_DIR)/$*,run_netlist_sim,$(SCAN_DIR)/$*/files.f,scan_tb_$(subst cse_,,$*)); \
	  python3 checks/scan_shift/scan_summary.py --level $* --tsv $(SCAN_DIR)/$*/chains.tsv \
	    --log $(SCAN_DIR)/$*/sim.log --status $$status --usage $(SCAN_DIR)/$*/usage

# Four-state reset
FOUR_STATE_DIR := $(CHECKS_DIR)/four_state
FOUR_STATE_RUNS := rtl-cse_tile netlist-cse_tile rtl-cse_top netlist-cse_top
FOUR_STATE_BENCH := checks/four_state/four_state_monitor.sv checks/four_state/four_state_tile_ports.sv \
  checks/four_state/four_state_verdict.sv

FOUR_STATE_NETLISTS_rtl-cse_tile     =
FOUR_STATE_SOURCES_rtl-cse_tile      = $(RTL_cse_tile) $(GATE_MODEL)
FOUR_STATE_NETLISTS_netlist-cse_tile = $(CHECK_TILE_NETLIST)
FOUR_STATE_SOURCES_netlist-cse_tile  = $(CHECK_TILE_NETLIST) $(GATE_MODEL) $(CELL_LIBRARY)
FOUR_STATE_NETLISTS_rtl-cse_top      =
FOUR_STATE_SOURCES_rtl-cse_top       = $(FOUR_STATE_TOP_RTL) $(SRAM_MODEL) $(GATE_MODEL) $(TIE_MODELS)
FOUR_STATE_NETLISTS_netlist-cse_top  = $(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST)
FOUR_STATE_SOURCES_netlist-cse_top   = $(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST) $(SRAM_MODEL) $(GATE_MODEL) \
  $(CELL_LIBRARY)

# Control outputs that each level's testbench watches
FOUR_STATE_OUTPUTS_cse_tile := 4
FOUR_STATE_OUTPUTS_cse_top  := 38

# The top's RTL run reads a patched copy of the sources where this names it.
FOUR_STATE_TOP_RTL ?= $(wildcard rtl/*.sv)

four_state_level = $(lastword $(subst -, ,$(1)))
four_state_sim = $(if $(filter rtl-%,$(1)),run_sim,run_netlist_sim)

check-four-state:
	@failed=""; \
	for run in $(FOUR_STATE_RUNS); do \
	  $(MAKE) --no-print-directory check-four-state-$$run || failed="$$failed $$run"; \
	done; \
	if [ -z "$$failed" ]; then echo "check-four-state: PASS"; else echo "check-four-state: FAIL ($${failed# })"; exit 1; fi

check-four-state-netlist-cse_top: $(TOP_NETLIST_STEP)

$(addprefix check-four-state-,$(FOUR_STATE_RUNS)): check-four-state-%:
	@$(call require,four-state $*,$(FOUR_STATE_NETLISTS_$*))
	@mkdir -p $(FOUR_STATE_DIR)/$*
	@$(if $(filter netlist-%,$*),$(make_flavours),true)
	@printf '%s\n' $(FOUR_STATE_SOURCES_$*) $(FOUR_STATE_BENCH) \
	  checks/four_state/four_state_tb_$(subst cse_,,$(call four_state_level,$*)).sv > $(FOUR_STATE_DIR)/$*/files.f
	@echo "four-state $*: reset from X and run"
	@$(call simulate,$(FOUR_STATE_DIR)/$*,$(call four_state_sim,$*),$(FOUR_STATE_DIR)/$*/files.f,four_state_tb_$(subst cse_,,$(call four_state_level,$*))); \
	  python3 checks/four_state/four_state_summary.py --run $* --log $(FOUR_STATE_DIR)/$*/sim.log \
	    --status $$status --usage $(FOUR_STATE_DIR)/$*/usage \
	    --outputs $(FOUR_STATE_OUTPUTS_$(call four_state_level,$*))
