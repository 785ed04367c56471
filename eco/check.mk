ECO_DIR ?= $(BUILD)/$(DESIGN)_eco
FROZEN_DEF ?= $(BLOCK_DIR)/final.def
ECO_DEF ?= $(ECO_DIR)/final.def
BANNED_CELLS ?= $(BUILD)/kit/banned_cells.tsv
ECO_CASE_DIR ?= $(BUILD)/checks/eco_cases

.PHONY: check-eco test-check-eco

# ECO AGAINST THE FROZEN LAYOUT
CHECK_ECO_LIMIT ?= 5

check-eco:
	python3 scripts/check_eco.py $(FROZEN_DEF) $(ECO_DEF) --banned $(BANNED_CELLS) --limit-percent $(CHECK_ECO_LIMIT)

# The check must pass the frozen layout with its banned cells swapped, and refuse each
# case built from it, for the reason that the case names.
test-check-eco:
	python3 tests/eco/make_bad_cases.py $(FROZEN_DEF) $(BANNED_CELLS) $(ECO_CASE_DIR)
	@python3 scripts/check_eco.py $(FROZEN_DEF) $(ECO_CASE_DIR)/swapped.def --banned $(BANNED_CELLS) > $(ECO_CASE_DIR)/swapped.log \
	    || (cat $(ECO_CASE_DIR)/swapped.log; echo "check_eco refused the swapped stand-in"; exit 1)
	@echo "check_eco passed the swapped stand-in"
	@while IFS='|' read -r case layout banned expected; do \
	    if python3 scripts/check_eco.py $(FROZEN_DEF) $$layout --banned $$banned > $(ECO_CASE_DIR)/$$case.log 2>&1; then \
	        echo "check_eco passed $$case, which it must refuse"; exit 1; \
	    elif ! grep -q "^$$expected" $(ECO_CASE_DIR)/$$case.log; then \
	        cat $(ECO_CASE_DIR)/$$case.log; echo "check_eco refused $$case without '$$expected'"; exit 1; \
	    else \
	        echo "check_eco refused $$case:"; grep "^FAIL " $(ECO_CASE_DIR)/$$case.log | cut -c1-240; \
	    fi; \
	done < $(ECO_CASE_DIR)/cases.txt
