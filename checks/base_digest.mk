# Digest of the released base layers

BASE_DIGEST_LEVELS := cse_tile cse_top
BASE_DIGEST_DIR ?= base
BASE_DIGEST_BUILD := $(BUILD)/checks/base_digest
BASE_DIGEST_CASES := $(BASE_DIGEST_BUILD)/cases
$(foreach level,$(BASE_DIGEST_LEVELS),$(eval BASE_DEF_$(level) ?= $(BUILD)/$(level)/final.def))
base_digest = python3 checks/base_digest/base_digest.py

.PHONY: base-digest check-base-digest base-digest-moved-case

# Write each level's digest from its routed DEF, and into base/ as well with BASE_DIGEST_RELEASE=1
base-digest:
	@mkdir -p $(BASE_DIGEST_BUILD)
	@$(foreach level,$(BASE_DIGEST_LEVELS), \
	  $(base_digest) write --def $(BASE_DEF_$(level)) --level $(level) --out $(BASE_DIGEST_BUILD)/$(level).digest \
	    $(if $(filter 1,$(BASE_DIGEST_RELEASE)),--out $(BASE_DIGEST_DIR)/$(level).digest) &&) true

# Compare each level's routed DEF with its committed digest
# $(1) level
base_digest_compare = if [ -f $(BASE_DIGEST_DIR)/$(1).digest ]; then \
    $(base_digest) compare --def $(BASE_DEF_$(1)) --level $(1) --digest $(BASE_DIGEST_DIR)/$(1).digest || failed="$$failed $(1)"; \
  else \
    echo "check-base-digest $(1): FAIL, $(BASE_DIGEST_DIR)/$(1).digest is missing"; failed="$$failed $(1)"; \
  fi;

check-base-digest:
	@failed=""; \
	$(foreach level,$(BASE_DIGEST_LEVELS),$(call base_digest_compare,$(level))) \
	if [ -z "$$failed" ]; then echo "check-base-digest: PASS"; else echo "check-base-digest: FAIL ($${failed# })"; exit 1; fi

# Compare the routed tile with its own digest, which must pass, and with a copy that has one filler
# moved by a site, which must fail and name the filler
base-digest-moved-case:
	@$(call require,base-digest-moved-case,$(BASE_DEF_cse_tile))
	@mkdir -p $(BASE_DIGEST_CASES)
	@$(base_digest) write --def $(BASE_DEF_cse_tile) --level cse_tile --out $(BASE_DIGEST_CASES)/cse_tile.digest \
	  | tail -1
	@python3 tests/cases/base_filler_moved.py $(BASE_DEF_cse_tile) $(BASE_DIGEST_CASES)/cse_tile.moved.def \
	  | tee $(BASE_DIGEST_CASES)/moved.txt
	@$(base_digest) compare --def $(BASE_DEF_cse_tile) --level cse_tile --digest $(BASE_DIGEST_CASES)/cse_tile.digest \
	  > $(BASE_DIGEST_CASES)/identical.log 2>&1 && tail -1 $(BASE_DIGEST_CASES)/identical.log || \
	  { tail -5 $(BASE_DIGEST_CASES)/identical.log; echo "base-digest-moved-case: FAIL, the identical layout failed"; exit 1; }
	@if $(base_digest) compare --def $(BASE_DIGEST_CASES)/cse_tile.moved.def --level cse_tile \
	    --digest $(BASE_DIGEST_CASES)/cse_tile.digest > $(BASE_DIGEST_CASES)/moved.log 2>&1; then \
	  echo "base-digest-moved-case: FAIL, the comparison passed with a filler moved"; exit 1; fi
	@filler=$$(awk '{print $$2}' $(BASE_DIGEST_CASES)/moved.txt); \
	grep -E "^check-base-digest cse_tile: (row|  $$filler )" $(BASE_DIGEST_CASES)/moved.log; \
	if grep -q "^check-base-digest cse_tile:   $$filler " $(BASE_DIGEST_CASES)/moved.log && \
	    grep -q '^check-base-digest cse_tile: FAIL, 1 row, 1 window and 0 records off the rows differ' $(BASE_DIGEST_CASES)/moved.log; then \
	  echo "base-digest-moved-case: PASS, the comparison failed and named $$filler"; \
	else \
	  tail -3 $(BASE_DIGEST_CASES)/moved.log; echo "base-digest-moved-case: FAIL, the moved filler was not named"; exit 1; \
	fi
	@rm -f $(BASE_DIGEST_CASES)/cse_tile.moved.def
