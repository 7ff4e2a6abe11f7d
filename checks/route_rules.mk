# Detailed route's rule changes on their prepared cases

BUILD            ?= build
OPENROAD         ?= openroad
ROUTE_RULES_DIR  := $(BUILD)/check/route_rules

.PHONY: check-route-rules-cases

# Each case prints PASS or FAIL; a missing verdict line or a stop of the tool fails too
check-route-rules-cases:
	@mkdir -p $(ROUTE_RULES_DIR)
	@timeout 300 $(OPENROAD) -no_init -exit tests/cases/route_rules.tcl > $(ROUTE_RULES_DIR)/cases.log 2>&1 \
	  || { cat $(ROUTE_RULES_DIR)/cases.log; echo "ROUTE RULES CASES FAIL: the cases stopped"; exit 1; }
	@grep -q "^ROUTE RULES CASES PASS" $(ROUTE_RULES_DIR)/cases.log \
	  || { cat $(ROUTE_RULES_DIR)/cases.log; echo "ROUTE RULES CASES FAIL: no verdict"; exit 1; }
	@echo "check-route-rules-cases: $$(grep -c '^PASS ' $(ROUTE_RULES_DIR)/cases.log) cases pass"
