# Ring stop: synthesis, layout and checks

include flow/settings.mk

OPENROAD ?= openroad
YOSYS    ?= yosys
SIGNOFF  ?= signoff
export TMPDIR := /tmp

SYNTH_NETLIST := $(BUILD)/synth/$(DESIGN).v
FLOORPLAN_DB  := $(BUILD)/floorplan/$(DESIGN).odb
GLOBAL_DB     := $(BUILD)/place/$(DESIGN)_gpl.odb
PLACE_DB      := $(BUILD)/place/$(DESIGN).odb
RTL_FILES      = $(shell python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' $(DESIGN_JSON))

# Stage inputs, hashed by content
SYNTH_INPUTS     = $(DESIGN_JSON) $(RTL_FILES) flow/synth.tcl flow/settings.mk
FLOORPLAN_INPUTS = $(SYNTH_NETLIST) flow/setup.tcl flow/floorplan_stage.tcl flow/floorplan.tcl \
                   flow/macros.tcl flow/pins.tcl flow/pdn.tcl flow/regions.tcl flow/scan.tcl \
                   flow/settings.mk constraints/func.sdc
GLOBAL_INPUTS    = $(FLOORPLAN_DB) flow/setup.tcl flow/global_place.tcl flow/scan.tcl flow/settings.mk \
                   constraints/func.sdc
PLACE_INPUTS     = $(GLOBAL_DB) flow/setup.tcl flow/place.tcl flow/mirroring.tcl flow/mirror_session.tcl \
                   flow/settings.mk constraints/func.sdc

# Settings that a stage reads, whether from flow/settings.mk, flow/backend.mk or make's command line
synth_VARS        := INJ_DEPTH VT_FLAVOURS DESIGN_JSON
floorplan_VARS    := STDCELL_AREA_UM2
global_place_VARS := PLACE_DENSITY
place_VARS        := PLACE_DENSITY
REPAIR_VARS       := SETUP_REPAIR_TNS_PCT SETUP_REPAIR_PASSES SETUP_REPAIR_ROUNDS HOLD_MARGIN_PS SKIP_REPAIR_TIMING
cts_VARS          := CLOCK_VT CLOCK_BUFFER CLOCK_GATE BALANCE_BUFFER BALANCE_PASSES CLOCK_WIRE_LAYER \
                     MIN_CLOCK_LAYER GATE_TAP_REACH_UM GATE_DIRECT_SPAN_UM GATE_CLUSTER_SPAN_UM \
                     GATE_DIRECT_SINKS GATE_CLUSTER_SINKS \
                     BALANCE_TOLERANCE_PS BALANCE_SETUP_KEEP_PS BALANCE_EARLY_LIMIT_PS $(REPAIR_VARS)
groute_VARS       := MIN_CLOCK_LAYER ROUTING_ADJUSTMENT CLOCK_BUFFER BALANCE_BUFFER BALANCE_PASSES BALANCE_TOLERANCE_PS \
                     BALANCE_SETUP_KEEP_PS BALANCE_EARLY_LIMIT_PS BALANCE_SPARE_LATE_LEAVES BALANCE_UNDELAY_LATE \
                     GATE_TAP_REACH_UM GROUTE_REPAIR_CYCLES GROUTE_SETUP_MARGIN_PS PORT_OFFSET_PS $(REPAIR_VARS)
route_VARS        := MIN_CLOCK_LAYER ROUTING_ADJUSTMENT DETAILED_ROUTE_ITERATIONS ROUTE_LINE_END_RULES
eco_VARS          := ECO_SETUP_MARGIN_PS ECO_HOLD_MARGIN_PS ECO_ROUNDS ECO_SWAP_HEADROOM_PS ECO_SKEW_STEP_PS \
                     ECO_SKEW_PORT_PS ECO_SKEW_MAX_SINKS ECO_SKEW_REGISTERS_PS REGISTER_SKEW_PS PORT_OFFSET_PS ECO_SLEW_TARGET_PS ECO_RESIZE_DRIVE_STEP ECO_RESIZE_MAX_CELLS DETAILED_ROUTE_ITERATIONS
final_VARS        := FILL_CELLS GDS_ALLOW_EMPTY STDCELL_GDS KLAYOUT_TECH

# A stage runs when the hash of its settings and of its inputs' names and contents differs from
# the one stored beside its output after its last good run. Names count from the build folder, so
# a stage's result moves between build folders.
define stage
	@mkdir -p $(dir $(3))
	@hash=$$( (echo '$(foreach var,$($(1)_VARS),$(var)=$($(var)))'; for file in $(2); do echo $${file#$(BUILD)/}; cat $$file || echo missing; done) | sha256sum | cut -d' ' -f1); \
	if [ -f $(3) ] && [ "$$hash" = "$$(cat $(3).sha 2>/dev/null)" ]; then \
	  echo "$(1): up to date"; \
	else \
	  rm -f $(3).sha; \
	  echo "$(1): running, log in $(dir $(3))$(1).log"; \
	  $(4) > $(dir $(3))$(1).log 2>&1 || { tail -30 $(dir $(3))$(1).log; exit 1; }; \
	  echo $$hash > $(3).sha; \
	fi
endef

.PHONY: synth floorplan global_place place vt_share model ci function mode_reports picture clean signoff

synth:
	$(call stage,synth,$(SYNTH_INPUTS),$(SYNTH_NETLIST),$(YOSYS) -q -l $(BUILD)/synth/yosys.log -c flow/synth.tcl)
	@cat $(BUILD)/synth/cells.rpt

floorplan: synth
	$(call stage,floorplan,$(FLOORPLAN_INPUTS),$(FLOORPLAN_DB),SDC=constraints/func.sdc $(OPENROAD) -no_init -exit flow/floorplan_stage.tcl)

global_place: floorplan
	$(call stage,global_place,$(GLOBAL_INPUTS),$(GLOBAL_DB),SDC=constraints/func.sdc $(OPENROAD) -no_init -exit flow/global_place.tcl)

place: global_place
	$(call stage,place,$(PLACE_INPUTS),$(PLACE_DB),SDC=constraints/func.sdc $(OPENROAD) -no_init -exit flow/place.tcl)
	@cat $(BUILD)/place/reports/summary.rpt

vt_share: place
	tclsh scripts/vt_share.tcl $(SYNTH_NETLIST) 35
	tclsh scripts/vt_share.tcl $(BUILD)/place/$(DESIGN).v 35

# Clock tree, routing, final layout and views
include flow/backend.mk

# Own checks: scan shift, four-state reset, SLVT share
include checks/checks.mk

# Line-end and bend deck, signoff's own DRC rules, on its prepared cases
include checks/short_edges.mk

# Detailed route's rule changes on their prepared cases
include checks/route_rules.mk

# Models, kept outside CI; model/model.mk defines the target model
ifneq ($(wildcard model/model.mk),)
include model/model.mk
else
model:
	@echo "model: model/model.mk is missing"; exit 1
endif

# What CI runs: the function sign-off beside the flow through global placement, then the early
# sign-off on its database, the floorplan and scan targets, and that check failing on two bad inputs
CHECK_FLOORPLAN = CHAINS=$(BUILD)/place/scan_chains.txt AREA_REPORT=$(BUILD)/synth/area.rpt \
                  $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl
BAD_MACRO_DB    = $(BUILD)/check/macro_r0_west.odb

ci:
	$(MAKE) --no-print-directory -j 2 --output-sync=target function global_place
	$(SIGNOFF) run -j $(THREADS) signoff/$(DESIGN).toml --early $(GLOBAL_DB) --out $(BUILD)/signoff/early
	ODB=$(GLOBAL_DB) SETTINGS=flow/settings.mk $(CHECK_FLOORPLAN)
	@mkdir -p $(BUILD)/check
	ODB=$(GLOBAL_DB) BAD_ODB=$(BAD_MACRO_DB) $(OPENROAD) -no_init -exit tests/cases/macro_r0_west.tcl
	ODB=$(BAD_MACRO_DB) SETTINGS=flow/settings.mk $(CHECK_FLOORPLAN) > $(BUILD)/check/macro_r0_west.log 2>&1; \
	  test $$? -ne 0 && grep -q "^FAIL macros" $(BUILD)/check/macro_r0_west.log
	ODB=$(GLOBAL_DB) SETTINGS=tests/cases/settings_m8.mk $(CHECK_FLOORPLAN) > $(BUILD)/check/settings_m8.log 2>&1; \
	  test $$? -ne 0 && grep -q "^FAIL routing_settings" $(BUILD)/check/settings_m8.log
	$(MAKE) --no-print-directory check-xreset check-vt FIGURES_DB=$(GLOBAL_DB)
	$(MAKE) --no-print-directory check-abutment-cases
	$(MAKE) --no-print-directory check-repeat-cases
	$(MAKE) --no-print-directory check-clock-cases FIGURES_DB=$(GLOBAL_DB)
	$(MAKE) --no-print-directory check-short-edges-cases
	$(MAKE) --no-print-directory check-route-rules-cases
	@echo "ci: 12 passed, 0 failed"

# Lock, design and bench, coverage, and mutants, side by side with three threads each. A failed
# run fails the target once all three have ended. An OPEN verdict exits 0 while its misses stand
# in signoff/pending.
function:
	@mkdir -p $(BUILD)/signoff
	@$(SIGNOFF) run -j 3 signoff/$(DESIGN).toml --only lock,design,bench --out $(BUILD)/signoff/function \
	  > $(BUILD)/signoff/function.out 2>&1 & bench=$$!; \
	$(SIGNOFF) run -j 3 signoff/$(DESIGN).toml --only coverage --out $(BUILD)/signoff/coverage \
	  > $(BUILD)/signoff/coverage.out 2>&1 & coverage=$$!; \
	$(SIGNOFF) run -j 3 signoff/$(DESIGN).toml --only mutants --out $(BUILD)/signoff/mutants \
	  > $(BUILD)/signoff/mutants.out 2>&1 & mutants=$$!; \
	status=0; \
	wait $$bench || status=1; cat $(BUILD)/signoff/function.out; \
	wait $$coverage || status=1; cat $(BUILD)/signoff/coverage.out; \
	wait $$mutants || status=1; cat $(BUILD)/signoff/mutants.out; \
	exit $$status

# Full sign-off from the sources: every stage to GDS, the views, signoff's whole run with its figures
# recorded in runs/signoff.csv, and the own checks on the final layout (scan shift through all 16
# chains and the four-state reset on its netlist, the SLVT share, the floorplan and scan targets,
# and the clock arrivals at SS and FF against the specification's register skew and port offset).
# Every check runs, and the target fails when any of them does.
signoff: final views
	@mkdir -p $(BUILD)/signoff
	@status=0; \
	$(SIGNOFF) run -j $(THREADS) signoff/$(DESIGN).toml --record --out $(BUILD)/signoff/full || status=1; \
	$(MAKE) --no-print-directory checks SCAN_DB=$(FINAL_DB) XRESET_NETLIST=$(FINAL_DB) FIGURES_DB=$(FINAL_DB) \
	  SCAN_CHAIN_LIST=$(BUILD)/cts/scan_chains.txt || status=1; \
	ODB=$(FINAL_DB) SETTINGS=flow/settings.mk $(subst place/scan_chains,cts/scan_chains,$(CHECK_FLOORPLAN)) || status=1; \
	$(MAKE) --no-print-directory check-clock CLOCK_DB=$(FINAL_DB) || status=1; \
	exit $$status

# Timing of each mode at SS and FF on one stage's database, built or not: make mode_reports STAGE=cts
STAGE ?= place
mode_reports:
	@test -f $(BUILD)/$(STAGE)/$(DESIGN).odb || test -f $(BUILD)/$(STAGE)/$(DESIGN)_gpl.odb || \
	  { echo "mode_reports: no database of stage $(STAGE)"; exit 1; }
	STAGE=$(STAGE) SDC=constraints/func.sdc MODE=func $(OPENROAD) -no_init -exit flow/mode_report.tcl \
	  > $(BUILD)/$(STAGE)/mode_func.log 2>&1 & func=$$!; \
	STAGE=$(STAGE) SDC=constraints/shift.sdc MODE=shift $(OPENROAD) -no_init -exit flow/mode_report.tcl \
	  > $(BUILD)/$(STAGE)/mode_shift.log 2>&1 || exit 1; wait $$func || exit 1
	@cat $(BUILD)/$(STAGE)/reports/func_summary.rpt $(BUILD)/$(STAGE)/reports/shift_summary.rpt

# Layout picture of the placed design for the run records
picture: place
	@mkdir -p $(BUILD)/picture
	ODB=$(PLACE_DB) BOXES=$(BUILD)/picture/boxes.txt $(OPENROAD) -no_init -exit scripts/layout_boxes.tcl > $(BUILD)/picture/boxes.log
	klayout -zz -rd boxes=$(BUILD)/picture/boxes.txt -rd png_file=$(BUILD)/picture/placed.png -r scripts/layout_picture.py

clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/place $(BUILD)/signoff/early \
	  $(BUILD)/cts $(BUILD)/groute $(BUILD)/route $(BUILD)/eco $(BUILD)/final $(BUILD)/views
