# Top abstract keep-out

TOP_ABSTRACT_DIR := $(BUILD)/checks/top_abstract
TOP_ABSTRACT_LEF ?= $(BUILD)/cse_top/views/cse_top.lef

top_abstract = python3 checks/top_abstract/top_abstract.py --lef $(1) --notes doc/integration.rst

.PHONY: check-top-abstract top-abstract-case

# Find the monitor's opening in the top's abstract, in every orientation of the integration notes
check-top-abstract:
	@mkdir -p $(TOP_ABSTRACT_DIR)
	@$(call top_abstract,$(TOP_ABSTRACT_LEF)) | tee $(TOP_ABSTRACT_DIR)/top_abstract.rpt

# Run the check on an abstract sealed over its whole outline, which must fail on the keep-out
top-abstract-case:
	@mkdir -p $(TOP_ABSTRACT_DIR)
	@python3 tests/cases/top_abstract_sealed.py $(TOP_ABSTRACT_DIR)/sealed.lef
	@$(call top_abstract,$(TOP_ABSTRACT_DIR)/sealed.lef) > $(TOP_ABSTRACT_DIR)/sealed.log 2>&1 && status=0 || status=$$?; \
	grep -E '^check: (FAIL|[0-9]+ passed)' $(TOP_ABSTRACT_DIR)/sealed.log | cut -c1-160; \
	if [ $$status = 1 ] && grep -q '^check: FAIL R0 open: ' $(TOP_ABSTRACT_DIR)/sealed.log && \
	    grep -q '^check: FAIL R0 notch: no OVERLAP outline' $(TOP_ABSTRACT_DIR)/sealed.log; then \
	  echo "top-abstract-case: PASS, the check failed on the sealed keep-out"; \
	else \
	  echo "top-abstract-case: FAIL, the check gave status $$status without the keep-out faults"; exit 1; \
	fi
