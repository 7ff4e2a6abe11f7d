# Own checks: scan shift, four-state reset, SLVT share and placed figures

CHECKS_DIR     := $(BUILD)/checks
CHECKS_MAKEFILE := $(firstword $(MAKEFILE_LIST))
CHECK_THREADS  ?= 3
VERILATOR      ?= verilator
IVERILOG       ?= iverilog
VVP            ?= vvp

SCAN_DB        ?= $(BUILD)/place/$(DESIGN).odb
SCAN_CHAIN_LIST ?= $(BUILD)/place/scan_chains.txt
XRESET_NETLIST ?= $(BUILD)/synth/$(DESIGN).v
FIGURES_DB     ?= $(BUILD)/place/$(DESIGN).odb

CELL_MODELS    := $(CHECKS_DIR)/cell_models.v
SIM_MODELS     := $(CELL_MODELS) checks/clock_gate_models.v tb/models/fakeregfile_64x64.v
SLVT_LIMIT     := 35

# Prints NAME FAIL with a reason and stops the recipe unless every file exists
define require_files
	@for file in $(2); do \
	  [ -s $$file ] || { echo "$(1) FAIL: $$file is missing or empty"; exit 1; }; \
	done
endef

define require_tools
	@for tool in $(2); do \
	  command -v $$tool > /dev/null || { echo "$(1) FAIL: $$tool not found"; exit 1; }; \
	done
endef

netlist_of = $(CHECKS_DIR)/netlist/$(notdir $(basename $(1))).v

# Netlist of a database (1: database, 2: netlist). The file is replaced only when its text
# changes, so that Verilator does not rebuild the same netlist.
define write_netlist
	@mkdir -p $(dir $(2))
	@ODB=$(1) NETLIST=$(2).new $(OPENROAD) -no_init -exit checks/write_netlist.tcl > $(2).log 2>&1 \
	  && [ -s $(2).new ] || { tail -5 $(2).log; echo "$(3) FAIL: no netlist written from $(1)"; exit 1; }
	@cmp -s $(2).new $(2) && rm $(2).new || mv $(2).new $(2)
endef

# Scan shift on a netlist (1: netlist, 2: chain list, 3: work folder); ends with the PASS or FAIL line
define scan_shift
	@mkdir -p $(3)
	@tclsh checks/scan_shift.tcl $(2) $(1) $(SCAN_CHAINS) $(3)/chains.svh.new \
	  || { rm -f $(3)/chains.svh.new; exit 1; }
	@cmp -s $(3)/chains.svh.new $(3)/chains.svh && rm $(3)/chains.svh.new || mv $(3)/chains.svh.new $(3)/chains.svh
	@echo "scan shift: building the testbench, log in $(3)/build.log"
	@timeout 3600 $(VERILATOR) --binary --timing -j $(CHECK_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-TIMESCALEMOD -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	  --top-module scan_shift_tb -I$(3) -Ichecks -Mdir $(3)/obj -o scan_shift_tb \
	  $(SIM_MODELS) $(1) checks/scan_shift_tb.sv > $(3)/build.log 2>&1 \
	  || { tail -20 $(3)/build.log; echo "SCAN SHIFT FAIL: testbench not built"; exit 1; }
	@timeout 600 $(3)/obj/scan_shift_tb > $(3)/run.log 2>&1; \
	  grep -v '^- ' $(3)/run.log; \
	  grep -q '^SCAN SHIFT PASS' $(3)/run.log || { grep -q '^SCAN SHIFT FAIL' $(3)/run.log \
	    || echo "SCAN SHIFT FAIL: simulation ended without a result, log in $(3)/run.log"; exit 1; }
endef

# Four-state reset of a netlist (1: netlist, 2: work folder)
define xreset
	@mkdir -p $(2)
	@timeout 600 $(IVERILOG) -g2012 -o $(2)/xreset.vvp -Ichecks -s xreset_tb $(SIM_MODELS) $(1) \
	  checks/xreset_tb.sv > $(2)/build.log 2>&1 \
	  || { tail -20 $(2)/build.log; echo "XRESET FAIL: testbench not built"; exit 1; }
	@timeout 600 $(VVP) -n $(2)/xreset.vvp > $(2)/run.log 2>&1; \
	  grep -v 'finish called' $(2)/run.log; \
	  grep -q '^XRESET PASS' $(2)/run.log || { grep -q '^XRESET FAIL' $(2)/run.log \
	    || echo "XRESET FAIL: simulation ended without a result, log in $(2)/run.log"; exit 1; }
endef

.PHONY: checks check-scan check-xreset check-vt check-clock check-clock-cases check-cases placed-figures cell-models

checks:
	@status=0; \
	for target in check-scan check-xreset check-vt; do \
	  $(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) $$target || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "CHECKS PASS"; else echo "CHECKS FAIL"; fi; \
	exit $$status

cell-models:
	$(call require_tools,CELL MODELS,$(YOSYS))
	@mkdir -p $(CHECKS_DIR)
	@CELL_MODELS=$(CELL_MODELS).new $(YOSYS) -q -l $(CHECKS_DIR)/cell_models.log -c checks/cell_models.tcl \
	  || { echo "CELL MODELS FAIL: see $(CHECKS_DIR)/cell_models.log"; exit 1; }
	@cmp -s $(CELL_MODELS).new $(CELL_MODELS) && rm $(CELL_MODELS).new || mv $(CELL_MODELS).new $(CELL_MODELS)

# Scan chains of the placed database, flushed in shift mode
check-scan: cell-models
	$(call require_tools,SCAN SHIFT,$(OPENROAD) $(VERILATOR) tclsh timeout)
	$(call require_files,SCAN SHIFT,$(SCAN_DB) $(SCAN_CHAIN_LIST))
	$(call write_netlist,$(SCAN_DB),$(call netlist_of,$(SCAN_DB)),SCAN SHIFT)
	$(call scan_shift,$(call netlist_of,$(SCAN_DB)),$(SCAN_CHAIN_LIST),$(CHECKS_DIR)/scan)

# No unknown control output from the first reset edge on. XRESET_NETLIST may also name a
# database, whose netlist is then written without its physical cells.
XRESET_SIM_NETLIST = $(if $(filter %.odb,$(XRESET_NETLIST)),$(call netlist_of,$(XRESET_NETLIST)),$(XRESET_NETLIST))

check-xreset: cell-models
	$(call require_tools,XRESET,$(IVERILOG) $(VVP) timeout)
	$(call require_files,XRESET,$(XRESET_NETLIST))
	$(if $(filter %.odb,$(XRESET_NETLIST)),$(call write_netlist,$(XRESET_NETLIST),$(XRESET_SIM_NETLIST),XRESET))
	@echo "xreset: $(XRESET_NETLIST)"
	$(call xreset,$(XRESET_SIM_NETLIST),$(CHECKS_DIR)/xreset)

# SLVT share of the placed cells, taps and other physical cells left out
check-vt:
	$(call require_tools,VT SHARE,$(OPENROAD) tclsh)
	$(call require_files,VT SHARE,$(FIGURES_DB))
	$(call write_netlist,$(FIGURES_DB),$(call netlist_of,$(FIGURES_DB)),VT SHARE)
	@tclsh scripts/vt_share.tcl $(call netlist_of,$(FIGURES_DB)) $(SLVT_LIMIT)

# Clock arrivals of a layout with its tree built, on its extraction, at SS and FF: register skew
# and every port register's offset from the registers' mean, against the specification's targets
# (Clocking, Budgets) that flow/backend.mk sets as REGISTER_SKEW_PS and PORT_OFFSET_PS
CLOCK_DB          ?= $(BUILD)/final/$(DESIGN).odb
CLOCK_SPEF        ?= $(BUILD)/final/$(DESIGN)_ss.spef
CLOCK_REPORT      ?= $(CHECKS_DIR)/clock_arrival.rpt

check-clock:
	$(call require_tools,CLOCK ARRIVAL,$(OPENROAD))
	$(call require_files,CLOCK ARRIVAL,$(CLOCK_DB) $(CLOCK_SPEF))
	@mkdir -p $(dir $(CLOCK_REPORT))
	@ODB=$(CLOCK_DB) SPEF=$(CLOCK_SPEF) REPORT=$(CLOCK_REPORT) REGISTER_SKEW_PS=$(REGISTER_SKEW_PS) \
	  PORT_OFFSET_PS=$(PORT_OFFSET_PS) SDC=constraints/func.sdc \
	  $(OPENROAD) -no_init -exit scripts/check_clock_arrival.tcl > $(CLOCK_REPORT:.rpt=.log) 2>&1; \
	  status=$$?; grep '^CLOCK ARRIVAL' $(CLOCK_REPORT:.rpt=.log) \
	    || echo "CLOCK ARRIVAL FAIL: no result, log in $(CLOCK_REPORT:.rpt=.log)"; \
	  [ $$status -eq 0 ] && grep -q '^CLOCK ARRIVAL PASS' $(CLOCK_REPORT:.rpt=.log)

# The clock check on a layout without its SPEF, where it must fail
check-clock-cases:
	@mkdir -p $(CHECKS_DIR)/cases
	@$(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) check-clock CLOCK_DB=$(FIGURES_DB) \
	  CLOCK_SPEF=$(CHECKS_DIR)/cases/no_such.spef CLOCK_REPORT=$(CHECKS_DIR)/cases/clock_arrival.rpt \
	  > $(CHECKS_DIR)/cases/clock_no_spef.out 2>&1; status=$$?; cat $(CHECKS_DIR)/cases/clock_no_spef.out; \
	  [ $$status -ne 0 ] && grep -q '^CLOCK ARRIVAL FAIL' $(CHECKS_DIR)/cases/clock_no_spef.out \
	  || { echo "CASES FAIL: check-clock did not fail without a SPEF"; exit 1; }
	@echo "CASES PASS: check-clock fails without a SPEF"

placed-figures:
	$(call require_tools,PLACED FIGURES,$(OPENROAD))
	$(call require_files,PLACED FIGURES,$(FIGURES_DB))
	@mkdir -p $(CHECKS_DIR)
	@ODB=$(FIGURES_DB) $(OPENROAD) -no_init -exit checks/placed_figures.tcl > $(CHECKS_DIR)/placed_figures.log 2>&1; \
	  status=$$?; sed -n '/^flavour/,$$p' $(CHECKS_DIR)/placed_figures.log; \
	  [ $$status -eq 0 ] || { echo "PLACED FIGURES FAIL: see $(CHECKS_DIR)/placed_figures.log"; exit 1; }

# Both checks on a broken copy of their input, where each must fail
check-cases: cell-models
	$(call require_files,CASES,$(SCAN_DB) $(SCAN_CHAIN_LIST) $(BUILD)/synth/$(DESIGN).v)
	@mkdir -p $(CHECKS_DIR)/cases
	@ODB=$(SCAN_DB) CHAINS=$(SCAN_CHAIN_LIST) BAD_ODB=$(CHECKS_DIR)/cases/scan_chain_break.odb \
	  $(OPENROAD) -no_init -exit tests/cases/scan_chain_break.tcl > $(CHECKS_DIR)/cases/scan_chain_break.log 2>&1 \
	  || { tail -5 $(CHECKS_DIR)/cases/scan_chain_break.log; echo "CASES FAIL: scan_chain_break not made"; exit 1; }
	$(call write_netlist,$(CHECKS_DIR)/cases/scan_chain_break.odb,$(CHECKS_DIR)/cases/scan_chain_break.v,CASES)
	@$(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) scan-case > $(CHECKS_DIR)/cases/scan_chain_break.out 2>&1; \
	  status=$$?; cat $(CHECKS_DIR)/cases/scan_chain_break.out; \
	  [ $$status -ne 0 ] && grep -q '^SCAN SHIFT FAIL' $(CHECKS_DIR)/cases/scan_chain_break.out \
	  || { echo "CASES FAIL: check-scan did not fail on scan_chain_break"; exit 1; }
	@tclsh tests/cases/xreset_cut_valid.tcl $(BUILD)/synth/$(DESIGN).v $(CHECKS_DIR)/cases/xreset_cut_valid.v \
	  || { echo "CASES FAIL: xreset_cut_valid not made"; exit 1; }
	@$(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) xreset-case > $(CHECKS_DIR)/cases/xreset_cut_valid.out 2>&1; \
	  status=$$?; cat $(CHECKS_DIR)/cases/xreset_cut_valid.out; \
	  [ $$status -ne 0 ] && grep -q '^XRESET FAIL' $(CHECKS_DIR)/cases/xreset_cut_valid.out \
	  || { echo "CASES FAIL: check-xreset did not fail on xreset_cut_valid"; exit 1; }
	@echo "CASES PASS: check-scan and check-xreset fail on their broken inputs"

.PHONY: scan-case xreset-case
scan-case:
	$(call scan_shift,$(CHECKS_DIR)/cases/scan_chain_break.v,$(SCAN_CHAIN_LIST),$(CHECKS_DIR)/cases/scan)

xreset-case:
	$(call xreset,$(CHECKS_DIR)/cases/xreset_cut_valid.v,$(CHECKS_DIR)/cases/xreset)
