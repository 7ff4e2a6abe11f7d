# Clock tree, routing, final layout and hand-off views; included by the Makefile after flow/settings.mk

# Clock tree
# The tree and the gates use SLVT, which shortens the insertion delay and with it the part of
# each path that OCV derates.
export CLOCK_VT             := SL
export CLOCK_BUFFER         := BUFx12_ASAP7_75t_$(CLOCK_VT)
export CLOCK_GATE           := ICGx8DC_ASAP7_75t_$(CLOCK_VT)
export BALANCE_BUFFER       := BUFx4_ASAP7_75t_$(CLOCK_VT)
export BALANCE_PASSES       ?= 6
export CLOCK_WIRE_LAYER     := M5
export MIN_CLOCK_LAYER      := M4
export GATE_TAP_REACH_UM    := 40
# A gate drives its flops directly only where they span at most this much: the input registers'
# gates drove 64 flops over 38 um, and the leaf's own pins spread by 30 to 40 ps on global-route
# parasitics (trial p11g)
export GATE_DIRECT_SPAN_UM  := 30
export GATE_CLUSTER_SPAN_UM := 25
# A gate drives at most this many flops directly, and a buffer under a wide gate at most this many.
# Clock-pin slew at TT on p11's routed database (scripts/clock_slew.tcl): gates with up to 24
# flops 33.8 ps at worst, gates with 64 flops up to 103.5 ps (1,364 pins over the 60 ps limit),
# BUFx12 with up to 32 flops over 25 um up to 70.9 ps.
export GATE_DIRECT_SINKS    := 32
export GATE_CLUSTER_SINKS   := 24
export BALANCE_TOLERANCE_PS := 8
# With BALANCE_SETUP_KEEP_PS set (ps), an early leaf whose registers launch paths with less setup
# slack than that, read before repair, is lifted only as far as that slack allows, but at least to
# BALANCE_EARLY_LIMIT_PS before the target; the balance is blind to setup otherwise, and lifted the
# launch leaves of run p13's worst paths by up to 74 ps. Empty, as now, for no such check: at 0 ps
# in the tree stage on p13's placement (trial ctsK), setup after repair was as without it (-33.0
# against -32.8 ps) and register skew rose from 38.1 to 69.7 ps at SS.
export BALANCE_SETUP_KEEP_PS  :=
export BALANCE_EARLY_LIMIT_PS := 40
# At global route (see flow/clock_balance.tcl): gates are hung only on tree nets with no late leaf
# below them, and late leaves give back the tree stage's delay buffers. Both off up to release
# 1.0.1, whose port registers of u_buffer_cw0 came out of the balance 32.9 ps after the mean.
export BALANCE_SPARE_LATE_LEAVES ?= 1
export BALANCE_UNDELAY_LATE      ?= 1

# Timing repair after the tree and after routing
# SKIP_REPAIR_TIMING=1 leaves repair_timing out of cts and groute, for trials of the layout
# scripts on a design whose timing is still far off.
export SETUP_REPAIR_TNS_PCT ?= 30
export SETUP_REPAIR_PASSES  ?= 4
export SETUP_REPAIR_ROUNDS  ?= 4
# Hold margin: on the 2,000 endpoints with the least hold slack at FF, extraction after detailed
# route moved hold slack by -8.7 ps at worst (1st percentile -3.6 ps) against the placement
# estimate that repair sees (run p9b, scripts/hold_drift.tcl), so repair keeps 10 ps.
export HOLD_MARGIN_PS       ?= 10
# Setup margin of the repair at global route: the global-route estimate reads setup better than the
# extraction after detailed route. On run p18's 468 endpoints that failed setup at SS after
# detailed route, the estimate was better by 5.2 to 95.6 ps (quartiles 30.5, 38.2 and 52.4 ps);
# its worst path after the ECO (-12.2 ps, all SLVT) read +16.5 ps at global route, where a repair
# to 0 ps left it alone
export GROUTE_SETUP_MARGIN_PS ?= 30
# Repair cycles at global route, each on the routes of the last one's changes
export GROUTE_REPAIR_CYCLES ?= 3
export SKIP_REPAIR_TIMING   ?= 0

# Global and detailed routing
export ROUTING_ADJUSTMENT   := 0.25
export DETAILED_ROUTE_ITERATIONS ?= 64
# ROUTE_LINE_END_RULES=1 gives the detailed route the line-end rules that the technology LEF
# misses or loses (flow/eol_keepout.tcl on M4 to M7, flow/tip_spacing.tcl on M1 and M3). It is off
# until the route converges with them: in run p26, whose global route equals run p25's, the
# detailed route still had 1,056 violations after eleven iterations, 604 of them the M4 and M5
# keep-out (run p25 without the rules: 0 after twelve); see runs/p26.rst.
export ROUTE_LINE_END_RULES ?= 0
# ECO: Vt swaps on the routed database. A swap for setup must leave the cell's hold slack at the
# hold margin, one for hold its setup slack at the setup margin. The stage ends with each margin
# against what it reached (ECO MET or ECO SHORT in its summary and on make's output).
# Setup margin: the flow's setup at SS agreed with signoff's to 0.1 ps on the same extraction in
# run p11, and both read +1.0 ps on run p16e's layout. The ECO stops once the margin is met, so the
# margin is also where setup ends: at 2 ps, run p20 ended at +2.05 ps, below release 1.0.1's
# +2.22 ps. At 4 ps, trial E4 on p20's routed database reached +4.66 ps with hold, register skew
# and port-register offsets unchanged (465 swaps against 417).
export ECO_SETUP_MARGIN_PS  ?= 4
# Hold margin: hold at FF differed by 2.4 ps between the flow and signoff in run p11 (-9.1 ps in
# the flow, -11.5 ps in signoff), and signoff also times hold at TT, which the flow does not; 5 ps
# is twice the difference seen. The stage adds the port budgets' reference-register offset to it.
export ECO_HOLD_MARGIN_PS   ?= 5
# Rounds until one keeps no swap: p12's third round still kept 2 swaps (-5.0 to -4.3 ps), and one
# more round on its ECO database took setup to +1.7 ps (trial p12s)
export ECO_ROUNDS           ?= 6
# A cell is swapped only where its slack in the other check exceeds that check's margin by this.
# The undo step times the other check after each round and undoes what misses its margin, so the
# headroom only narrows the candidates. At 10 ps, run p16's ECO stopped at -5.9 ps, its worst path
# launched by an LVT register with 12.6 ps of hold slack (15.1 needed); at 5 ps the same routed
# database reached -1.2 ps with hold unchanged (+17.0 ps SS, +5.1 ps FF; trial testH).
export ECO_SWAP_HEADROOM_PS ?= 5
# Useful skew: the delay that one flavour step of a clock buffer is taken to add at SS (the SS
# Liberty gives a BUFx4 23.5, 27.7 and 35.2 ps in SLVT, LVT and RVT at 10 ps slew and 2.9 fF), the most
# that a register on a port path may then lie from the registers' mean, and the most registers
# below a buffer. The port bound is the specification's 30 ps less 2 ps, since a step from LVT to
# RVT adds 7.5 ps where 6 are counted; it was 40 ps (signoff's port-skew limit less 10) up to
# release 1.0.1, whose port registers stood at 33.0 ps before and after its ECO.
export ECO_SKEW_STEP_PS     ?= 6
export ECO_SKEW_PORT_PS     ?= 28
export ECO_SKEW_MAX_SINKS   ?= 64
# The most that the skew swaps may spread the registers' clock arrivals, at SS and FF: the
# specification holds every register within 50 ps of every other
export ECO_SKEW_REGISTERS_PS ?= 50
# The specification's clock targets (Clocking, Budgets), which the ECO's summary and the own clock
# check of the final layout judge: register skew, and a port register's offset from the mean
export REGISTER_SKEW_PS     := 50
export PORT_OFFSET_PS       := 30
# Slew by size: the target for a net's worst load pin, 20 ps under the Liberty limit of 320 ps at
# SS, for the change that routing a net again brings; the least drive step of a resized driver;
# and the most drivers resized, so that few cells move (p14 had one net over 320 ps)
export ECO_SLEW_TARGET_PS    ?= 300
export ECO_RESIZE_DRIVE_STEP ?= 2
export ECO_RESIZE_MAX_CELLS  ?= 40

# Final layout
# Only filler cells go in after routing: decap cells placed over routed M1 can break spacing.
# Each Vt flavour needs its own, since a gap takes the implant of the cells beside it.
export FILL_CELLS           := $(foreach vt,$(VT_FLAVOURS),FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))
export GDS_ALLOW_EMPTY      := fakeregfile.*
export STDCELL_GDS          := $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
export KLAYOUT_TECH         := $(PLATFORM_DIR)/KLayout/asap7.lyt

CTS_DB    := $(BUILD)/cts/$(DESIGN).odb
GROUTE_DB := $(BUILD)/groute/$(DESIGN).odb
ROUTE_DB  := $(BUILD)/route/$(DESIGN).odb
ECO_DB    := $(BUILD)/eco/$(DESIGN).odb
FINAL_DB  := $(BUILD)/final/$(DESIGN).odb

BACKEND_COMMON = flow/setup.tcl flow/settings.mk flow/repair.tcl constraints/func.sdc
CTS_INPUTS     = $(PLACE_DB) $(BUILD)/place/scan_chains.txt $(BACKEND_COMMON) flow/cts.tcl flow/clock_balance.tcl \
                 flow/scan.tcl flow/steps.tcl flow/mirroring.tcl flow/mirror_session.tcl scripts/clock_report.tcl
GROUTE_INPUTS  = $(CTS_DB) $(BACKEND_COMMON) flow/groute.tcl flow/route_layers.tcl flow/clock_balance.tcl \
                 flow/steps.tcl scripts/clock_report.tcl \
                 scripts/route_demand.tcl
ROUTE_INPUTS   = $(GROUTE_DB) $(BACKEND_COMMON) flow/droute.tcl flow/route_layers.tcl flow/steps.tcl \
                 flow/eol_keepout.tcl flow/tip_spacing.tcl scripts/clock_report.tcl
ECO_INPUTS     = $(ROUTE_DB) $(BUILD)/route/$(DESIGN).spef $(BACKEND_COMMON) flow/eco.tcl flow/route_layers.tcl \
                 flow/extract.tcl flow/steps.tcl scripts/clock_report.tcl
FINAL_INPUTS   = $(ECO_DB) $(BACKEND_COMMON) flow/final.tcl

RUN_OPENROAD = SDC=constraints/func.sdc $(OPENROAD) -no_init -exit

.PHONY: cts groute route eco final views clock_branches repeat check-repeat-cases

cts: place
	$(call stage,cts,$(CTS_INPUTS),$(CTS_DB),$(RUN_OPENROAD) flow/cts.tcl)
	@cat $(BUILD)/cts/reports/summary.rpt

groute: cts
	$(call stage,groute,$(GROUTE_INPUTS),$(GROUTE_DB),$(RUN_OPENROAD) flow/groute.tcl)
	@cat $(BUILD)/groute/reports/summary.rpt

route: groute
	$(call stage,route,$(ROUTE_INPUTS),$(ROUTE_DB),$(RUN_OPENROAD) flow/droute.tcl)
	@cat $(BUILD)/route/reports/summary.rpt

eco: route
	$(call stage,eco,$(ECO_INPUTS),$(ECO_DB),$(RUN_OPENROAD) flow/eco.tcl)
	@cat $(BUILD)/eco/reports/summary.rpt
	@grep "^ECO SHORT" $(BUILD)/eco/reports/summary.rpt || echo "eco: every margin met"

final: eco
	$(call stage,final,$(FINAL_INPUTS),$(FINAL_DB),$(RUN_OPENROAD) flow/final.tcl)
	@cat $(BUILD)/final/reports/summary.rpt

# Repeat test: one stage run again from a copy of its input database into a second build folder,
# at the same thread count, and compared with the first run step by step:
# make repeat STAGE=groute REPEAT_BUILD=/path THREADS=n (STAGE cts, groute, route or eco)
REPEAT_BUILD ?= $(BUILD)_repeat
repeat:
	@OPENROAD="$(OPENROAD)" scripts/repeat_stage.sh $(STAGE) $(BUILD) $(REPEAT_BUILD)

# The comparison must pass on a copy of a prepared stage folder, and fail where one cell of the copy
# has moved, where a step record is missing and where a folder holds none
REPEAT_CASE := tests/cases/repeat/first
check-repeat-cases:
	@rm -rf $(BUILD)/check/repeat && mkdir -p $(BUILD)/check/repeat
	@cp -r $(REPEAT_CASE) $(BUILD)/check/repeat/same
	@cp -r $(REPEAT_CASE) $(BUILD)/check/repeat/moved
	@sed -i 's/( 54000 21600 ) FS/( 54216 21600 ) FS/' $(BUILD)/check/repeat/moved/steps/01_scan_enable_tree.def
	@cp -r $(REPEAT_CASE) $(BUILD)/check/repeat/short
	@rm $(BUILD)/check/repeat/short/steps/02_first_route.segments
	@mkdir -p $(BUILD)/check/repeat/empty/steps $(BUILD)/check/repeat/empty/reports
	@scripts/compare_stage.sh $(REPEAT_CASE) $(BUILD)/check/repeat/same | grep -q "^REPEAT IDENTICAL" || \
	  { echo "check-repeat-cases: a copy did not compare identical"; exit 1; }
	@for case in moved:"REPEAT DIFFERS: first at steps/01_scan_enable_tree.def" short:"REPEAT DIFFERS: the step records differ" \
	             empty:"REPEAT FAILED: no step records"; do \
	  name=$${case%%:*}; pattern=$${case#*:}; \
	  scripts/compare_stage.sh $(REPEAT_CASE) $(BUILD)/check/repeat/$$name > $(BUILD)/check/repeat/$$name.log 2>&1; \
	  if [ $$? -ne 0 ] && grep -q "$$pattern" $(BUILD)/check/repeat/$$name.log; then \
	    echo "check-repeat-cases: $$name fails as planted"; \
	  else \
	    echo "check-repeat-cases: $$name was not caught"; cat $(BUILD)/check/repeat/$$name.log; exit 1; \
	  fi; \
	done

# Hand-off views
# One session for each corner, so that each timing view holds only its own corner's delays, and
# one for the shift mode's constraints. The GDS and the SPEF of both corners come from the final
# stage as they are.
VIEWS_DIR    ?= $(BUILD)/views
VIEWS_SPEF    = $(BUILD)/final/$(DESIGN)_ss.spef $(BUILD)/final/$(DESIGN)_ff.spef
VIEWS_INPUTS  = $(FINAL_DB) $(BUILD)/final/$(DESIGN).gds $(VIEWS_SPEF) $(BACKEND_COMMON) \
                constraints/shift.sdc flow/views.tcl scripts/pin_map.tcl scripts/check_abutment.tcl
VIEWS_MAP    := $(VIEWS_DIR)/$(DESIGN)_pins.txt
VIEWS_RUN     = VIEWS_DIR=$(VIEWS_DIR) $(OPENROAD) -no_init -exit flow/views.tcl

.PHONY: views check-abutment check-abutment-cases

views: final
	$(call stage,views,$(VIEWS_INPUTS),$(VIEWS_MAP),( \
	  VIEW_MODE=func VIEW_CORNER=ss $(VIEWS_RUN) && \
	  VIEW_MODE=func VIEW_CORNER=ff $(VIEWS_RUN) && \
	  VIEW_MODE=shift VIEW_CORNER=ss $(VIEWS_RUN) && \
	  VIEW_MODE=shift VIEW_CORNER=ff $(VIEWS_RUN) && \
	  cp $(BUILD)/final/$(DESIGN).gds $(VIEWS_SPEF) $(VIEWS_DIR)/ && \
	  tclsh scripts/check_abutment.tcl $(VIEWS_DIR)/$(DESIGN).lef && \
	  tclsh scripts/pin_map.tcl $(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_MAP) ))
	@cat $(VIEWS_DIR)/summary_*.rpt
	@grep "^PASS abutment" $(VIEWS_DIR)/views.log

# Abutment check of any abstract: make check-abutment LEF=path
LEF ?= $(VIEWS_DIR)/$(DESIGN).lef
check-abutment:
	tclsh scripts/check_abutment.tcl $(LEF)

# The check must fail on each prepared bad abstract, with the fault planted there
check-abutment-cases:
	@mkdir -p $(VIEWS_DIR)/check
	@for case in ring_pin_moved:"ring_w_cw1_flit\[65\] at y" \
	             agent_bits_swapped:"core_inj_flit\[2\] at x .* is not east of core_inj_flit\[1\]" \
	             polygon_pin:"cannot parse 'POLYGON"; do \
	  name=$${case%%:*}; pattern=$${case#*:}; log=$(VIEWS_DIR)/check/lef_$$name.log; \
	  tclsh scripts/check_abutment.tcl tests/cases/lef_$$name.lef > $$log 2>&1; \
	  if [ $$? -ne 0 ] && grep -q "^FAIL abutment" $$log && grep -q "$$pattern" $$log; then \
	    echo "check-abutment-cases: lef_$$name fails as planted"; \
	  else \
	    echo "check-abutment-cases: lef_$$name was not caught"; cat $$log; exit 1; \
	  fi; \
	done

# Clock branches of any database, e.g. make clock_branches ODB=build/place/ringstop.odb UNTIMED=1
CLOCK_BRANCHES_DIR ?= $(BUILD)/clock_branches
clock_branches:
	@mkdir -p $(CLOCK_BRANCHES_DIR)
	ODB=$(ODB) BRANCHES=$(CLOCK_BRANCHES_DIR)/branches.rpt BOXES=$(CLOCK_BRANCHES_DIR)/boxes.txt \
	  $(if $(UNTIMED),UNTIMED=1) $(RUN_OPENROAD) scripts/clock_report.tcl > $(CLOCK_BRANCHES_DIR)/branches.log 2>&1 \
	  || { tail -20 $(CLOCK_BRANCHES_DIR)/branches.log; exit 1; }
	klayout -zz -rd boxes=$(CLOCK_BRANCHES_DIR)/boxes.txt -rd png_file=$(CLOCK_BRANCHES_DIR)/clock_gates.png \
	  -r scripts/clock_picture.py
	@head -25 $(CLOCK_BRANCHES_DIR)/branches.rpt
