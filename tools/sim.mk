# Simulator command lines

SIM_TOOL := poppy

# Options of a file list: files whose modules are used only where instantiated, include folders
sim_library = $(addprefix -v ,$(1))
sim_include = $(addprefix +incdir+,$(1))

# One run in four states from X. Files without a time unit get 1 ns.
# $(call run_sim,LIST,TOP)
run_sim = $(SIM_TOOL) sim -f $(1) --top $(2) --timescale 1ns/1ps --threads $(THREADS)

# The same for a netlist with the kit's cell models, whose timing is left out
# $(call run_netlist_sim,LIST,TOP)
run_netlist_sim = $(call run_sim,$(1),$(2)) -nospecify
