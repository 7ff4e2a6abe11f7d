# Flow settings of the ring stop by stage

# Every stage
export DESIGN       := ringstop
export THREADS      ?= 8
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
export DESIGN_JSON  ?= design.json
export BUILD        ?= build

# Flops, ties, taps and fill come from the first flavour, and repair may use all three.
export VT_FLAVOURS  ?= L R SL
export PRIMARY_VT   := $(firstword $(VT_FLAVOURS))
export MACRO        := fakeregfile_64x64
export MACRO_LEF    := $(PLATFORM_DIR)/lef/$(MACRO).lef
export MACRO_LIB    := $(LIB_DIR)/$(MACRO).lib
export TAP_CELL     := TAPCELL_ASAP7_75t_$(PRIMARY_VT)
export TIE_HIGH     := TIEHIx1_ASAP7_75t_$(PRIMARY_VT) H
export TIE_LOW      := TIELOx1_ASAP7_75t_$(PRIMARY_VT) L
export MIN_ROUTING_LAYER := M2
export MAX_ROUTING_LAYER := M7

# Synthesis
# DFFHQx4 has no scan twin, so flops map to DFFHQN, which the scan swap turns into SDFH.
# Logic maps to LVT and SLVT only, which gave 30 to 40 ps more slack than a map that also had RVT,
# at about 7% SLVT. RVT is still read for the clock gates that the RTL instantiates.
export CLOCK_PERIOD_PS := 1000
# ABC sees neither wires nor port budgets, so it maps for a shorter cycle than the clock.
export ABC_DELAY_PS := 600
export MAP_FLAVOURS := L SL
export INJ_DEPTH    ?=
export DONT_USE     := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQ* SDF* ICG* DHL* DLL*

# Floorplan
# The standard-cell area of the synthesized netlist sizes the die. It is the area of the freeze
# synthesis (RTL of commit 3005b29), so that later netlist changes leave the outline alone.
export STDCELL_AREA_UM2 ?= 9503.3
export CORE_UTILIZATION := 48
export DIE_ASPECT   := 1.25
# Cells stay this far from a macro's pin edge; the rest of its 9 um channel is placeable.
export PIN_STRIP_UM := 3.0

# Placement
# 0.55 left the switch column's global route without overflow (run p9b); 0.60 ended with -34.8 ps
# of setup at global route (run p9).
export PLACE_DENSITY ?= 0.55
export SCAN_CHAINS  := 16
export REPAIR_SLEW_MARGIN := 20
export REPAIR_CAP_MARGIN := 20
export MAX_FANOUT := 48
