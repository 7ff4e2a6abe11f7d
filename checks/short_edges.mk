# Line-end and bend deck on its prepared cases

BUILD             ?= build
PYTHON_EXE        ?= python3
KLAYOUT           ?= klayout
SHORT_EDGES_DIR   := $(abspath $(BUILD)/check/short_edges)

.PHONY: check-short-edges-cases

# Every bad case must be flagged by its rule alone and no good case at all
check-short-edges-cases:
	@mkdir -p $(SHORT_EDGES_DIR)
	@rm -f $(SHORT_EDGES_DIR)/short_edges_cases.gds $(SHORT_EDGES_DIR)/short_edges.lyrdb
	@$(PYTHON_EXE) tests/cases/short_edges_cases.py write $(SHORT_EDGES_DIR) \
	  || { echo "SHORT EDGES CASES FAIL: cases not written"; exit 1; }
	@timeout 600 $(KLAYOUT) -b -r checks/short_edges.drc -rd input=$(SHORT_EDGES_DIR)/short_edges_cases.gds \
	  -rd top_cell=short_edges_cases -rd report=$(SHORT_EDGES_DIR)/short_edges.lyrdb \
	  > $(SHORT_EDGES_DIR)/klayout.log 2>&1 \
	  || { tail -5 $(SHORT_EDGES_DIR)/klayout.log; echo "SHORT EDGES CASES FAIL: the deck stopped, log in $(SHORT_EDGES_DIR)/klayout.log"; exit 1; }
	@$(PYTHON_EXE) tests/cases/short_edges_cases.py check $(SHORT_EDGES_DIR)
