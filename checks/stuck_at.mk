# Stuck-at faults of the new control logic

STUCK_AT_DIR := $(BUILD)/checks/stuck_at
STUCK_AT_NETLIST ?= $(BUILD)/cse_top/synth.v
STUCK_AT_LIBS ?= $(LIB_SLOW) $(MACRO_LIBS_cse_top)
STUCK_AT_REGISTERS ?= u_ctrl.u_status_send.req u_input.accepted
stuck_at = python3 checks/stuck_at/stuck_at.py --liberty $(STUCK_AT_LIBS)

.PHONY: check-stuck-at stuck-at-case

# Prove every stuck-at fault in the cones of the registers testable, with every register a scan cut
check-stuck-at:
	@mkdir -p $(STUCK_AT_DIR)
	@$(call require,check-stuck-at,$(STUCK_AT_NETLIST) $(STUCK_AT_LIBS))
	@echo "check-stuck-at: reading $(STUCK_AT_NETLIST)"
	@$(stuck_at) --netlist $(STUCK_AT_NETLIST) --work $(STUCK_AT_DIR)/queries.smt2 \
	  $(addprefix --register ,$(STUCK_AT_REGISTERS)) | tee $(STUCK_AT_DIR)/stuck_at.rpt

# Release 1.5's request logic, whose OA211 gate takes fabric_alive on both OR pins, must fail on those two pins alone
stuck-at-case:
	@mkdir -p $(STUCK_AT_DIR)
	@echo "stuck-at-case: the request logic of release 1.5"
	@if python3 checks/stuck_at/stuck_at.py --liberty $(LIB_SLOW) --netlist tests/cases/status_send_spare_f1.v \
	    --work $(STUCK_AT_DIR)/case.smt2 --register req > $(STUCK_AT_DIR)/case.log 2>&1; then \
	  cat $(STUCK_AT_DIR)/case.log; echo "stuck-at-case: FAIL, the check passed on the redundant OR pin"; exit 1; fi
	@grep -E 'untestable|FAIL' $(STUCK_AT_DIR)/case.log
	@test "$$(grep -c 'untestable$$' $(STUCK_AT_DIR)/case.log)" = 2 && \
	  grep -q 'pin req_gate/A1 of OA211x2_ASAP7_75t_L (fabric_alive) stuck at 0 is untestable$$' $(STUCK_AT_DIR)/case.log && \
	  grep -q 'pin req_gate/A2 of OA211x2_ASAP7_75t_L (fabric_alive) stuck at 0 is untestable$$' $(STUCK_AT_DIR)/case.log && \
	  echo "stuck-at-case: PASS, the check failed on the two OR pins of the request's gate" || \
	  { echo "stuck-at-case: FAIL, the check failed for another cause"; exit 1; }
