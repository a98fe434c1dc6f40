# Equivalence of a level's last netlist with its RTL

EQUIV_TOOL := eqcheck
REF_TOOL   := gatesyn ref

# The scan swap's flops and the RTL's clock gate cells come from the first view, the RTL's tie
# cells of the metal revision from the second
EQUIV_CELL_LIB = $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz

EQUIV_CLOCKS_cse_tile := core_clk
EQUIV_RESET_cse_tile  := core_rst_n: 0
EQUIV_RESET_CYCLES_cse_tile := 2
EQUIV_WALL_cse_tile   := 600
EQUIV_CONTROL_cse_tile :=

# With two clocks the glitch and crossing guards can't be kept, so the crossings stay unchecked
# here and are left to sign-off's clock-domain check.
EQUIV_CLOCKS_cse_top  := core_clk fabric_clk
EQUIV_RESET_cse_top   := core_rst_n: 0, fabric_rst_n: 0
EQUIV_RESET_CYCLES_cse_top := 6
EQUIV_WALL_cse_top    := 600
EQUIV_CONTROL_cse_top := control_rule: off

equiv_top = $(or $(EQUIV_TOP_$(1)),$(1))

quote_list = $(subst $(eval) ,$(comma) ,$(foreach word,$(1),'$(word)'))
comma := ,

# $(call run_equiv,LEVEL,DATABASE,FOLDER)
# The checker refuses paths through links and inputs in its working folder, so it runs in the
# real folder with the inputs one folder below, and the synthesis stages are copied there. The
# macros' views are given by their real paths, since the SRAM's lies in the build folder.
define run_equiv
	rm -rf $(3)/$(1) && mkdir -p $(3)/$(1)
	LIB_SLOW="$(LIB_SLOW)" MACRO_LIBS="$(MACRO_LIBS_$(1))" EQUIV_DB=$(2) EQUIV_NETLIST=$(3)/$(1)/net.v \
	  $(PNR_TOOL) -threads $(THREADS) -no_splash -exit tools/equiv_netlist.tcl > $(3)/$(1).netlist.log 2>&1
	$(REF_TOOL) --top $(call equiv_top,$(1)) $(addprefix --lib ,$(EQUIV_CELL_LIB)) $(addprefix --lib ,$(filter-out %/cse_tile.slow.lib,$(MACRO_LIBS_$(1)))) \
	  $(addprefix --blackbox ,$(BLACKBOXES_$(1))) --remove-port scan_out --threads $(THREADS) \
	  --findings $(3)/$(1)/ref.findings -o $(3)/$(1)/ref.v $(RTL_$(1)) > $(3)/$(1).ref.log 2>&1
	cp -r $(BUILD)/$(1)/stages $(3)/$(1)/stages
	sed -e "s|@LEVEL@|$(1)|g" -e "s|@TOP@|$(call equiv_top,$(1))|g" -e "s|@THREADS@|$(THREADS)|" -e "s|@WALL@|$(EQUIV_WALL_$(1))|" \
	  -e "s|@CLOCKS@|$(call quote_list,$(EQUIV_CLOCKS_$(1)))|" -e "s|@RESET@|$(EQUIV_RESET_$(1))|" \
	  -e "s|@RESET_CYCLES@|$(EQUIV_RESET_CYCLES_$(1))|" -e "s|@CONTROL@|$(EQUIV_CONTROL_$(1))|" \
	  -e "s|@LIBS@|$(call quote_list,$(LIB_SLOW) $(realpath $(filter-out %/cse_tile.slow.lib,$(MACRO_LIBS_$(1)))))|" \
	  tools/equiv_job.yaml > $(3)/$(1).yaml
	cd $(3) && { $(EQUIV_TOOL) --config $(1).yaml > $(1).log 2>&1 && status=0 || status=$$?; }; \
	  grep -h 'Verdict' $(1).log | tail -1; echo "$(1): equivalence exit $$status"; exit $$status
endef
