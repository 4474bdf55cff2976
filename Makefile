# ============================================================
# Makefile    Alehoof-ACQ implementation flow
# ============================================================

SHELL       := bash
.SHELLFLAGS := -o pipefail -c

DESIGN      := alehoof_acq
OUT         := build/$(DESIGN)
STAMPS      := $(OUT)/stamps
LOGS        := $(OUT)/logs
REPORTS     := $(OUT)/reports
VIEWS       := $(OUT)/views

# The base's build, and a metal-only ECO's (section 6 below)
BASE_OUT    := build/$(DESIGN)
ECO_NAME    ?=
ECO_OUT     := build/$(DESIGN)_eco
ECO_SRC     := $(ECO_OUT)/src

TAPS        ?= 8
# Results repeat exactly at a fixed thread count, so NUM_THREADS is part
# of the keys of the tree, routing and eco stages: every command on one
# build takes the same value, or those stages run again.
NUM_THREADS ?= 4
PYTHON      ?= python3
RTL_DIR     ?= rtl
CHECK_SCAN  ?= 1

KIT_LIB     := $(FLOW_HOME)/platforms/ihp-sg13g2/lib

# ------------------------------------------------------------
# Inputs
# ------------------------------------------------------------

# The ECO's make reads the patched copy's design.json.
DESIGN_JSON ?= design.json
design_list  = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)")).get("$(1)") or []))' 2>/dev/null)
# Taken from DESIGN_JSON and not from the environment, which the ECO's
# make inherits from the base's.
RTL_FILES    := $(call design_list,files)
RTL_INCLUDES := $(call design_list,inc)

FUNC_SDC  := constraints/func/alehoof_acq.sdc
SHIFT_SDC := constraints/shift/alehoof_acq.sdc
SDC_PARTS := $(wildcard constraints/func/*.sdc constraints/shift/*.sdc)

SRAM_VIEWS := $(foreach macro,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist, \
    $(VIEWS)/$(macro)_slow_1p08V_125C.lib $(VIEWS)/$(macro)_fast_1p32V_m55C.lib)

# Scan replacement runs between floorplan and power grid, because it
# fails once the grid exists.
PDN_INPUT := $(OUT)/2_scan.odb

# ABC maps for the period of clk_smp, which clocks nearly all logic.
ABC_PERIOD_PS := 8510

export OUT_DIR       = $(OUT)
export NUM_THREADS
export TAPS
export RTL_FILES
export RTL_INCLUDES
export ABC_PERIOD_PS
export MACRO_LIB_DIR = $(VIEWS)
export SDC_FILES     = $(FUNC_SDC)
export CHECK_SCAN
export DESIGN_JSON
export PDN_INPUT

OPENROAD := openroad -no_init -exit

.PHONY: all synth scan floorplan pdn place check-floorplan check-floorplan-bad spare-report spare-report-bad antenna-strict antenna-strict-bad views-read views-read-bad early clean FORCE
all: place

# ------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------

# A stamp holds the hash of a stage's inputs and settings, and is
# rewritten only when that hash changes, so stages follow content, not dates.
$(STAMPS)/%.sum: FORCE
	@mkdir -p $(@D) $(LOGS) $(REPORTS)
	@new=$@.$$$$; \
	{ sha256sum $(INPUTS_$*) /dev/null; echo '$(SETTINGS_$*)'; } | sha256sum > $$new; \
	if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; fi

INPUTS_synth     = $(RTL_FILES) flow/synth.tcl flow/abc.script
SETTINGS_synth   = TAPS=$(TAPS) ABC=$(ABC_PERIOD_PS) FILES=$(RTL_FILES) INC=$(RTL_INCLUDES)
INPUTS_floorplan = $(OUT)/1_synth.v flow/setup.tcl flow/floorplan.tcl $(SDC_PARTS) $(SRAM_VIEWS)
INPUTS_pdn       = $(PDN_INPUT) flow/setup.tcl flow/pdn.tcl $(SRAM_VIEWS)
INPUTS_place     = $(OUT)/3_pdn.odb flow/setup.tcl flow/place.tcl flow/bank_channels.tcl flow/spare_recipe.tcl flow/spares.tcl flow/scan_stitch.tcl flow/place_report.tcl $(SDC_PARTS) $(SRAM_VIEWS)

$(STAMPS)/floorplan.sum: $(OUT)/1_synth.v $(SRAM_VIEWS)
$(STAMPS)/pdn.sum:       $(PDN_INPUT)
$(STAMPS)/place.sum:     $(OUT)/3_pdn.odb

# ------------------------------------------------------------
# SRAM timing views
# ------------------------------------------------------------

# The kit's SRAM Liberty gives the output capacitance limit in farads
# under a pF unit (6.4e-14), which stops repair_design, so the flow reads a
# copy. The copy also tightens the SRAM pin limits to about 75% (0.45 ns
# of 0.5952 slow, 0.29 of 0.38 fast, 50 fF of 64), so that placement, the
# tree and the eco stage repair with room for the routed parasitics.
# Sign-off reads the kit's own view.
$(VIEWS)/%.lib: $(KIT_LIB)/%.lib
	@mkdir -p $(@D)
	sed -E -e 's/max_capacitance  : "6.4e-14"/max_capacitance  : 0.050/' \
	    -e 's/max_transition( +): "0.5952"/max_transition\1: 0.45/' \
	    -e 's/max_transition( +): "0.38"/max_transition\1: 0.29/' $< > $@
	grep -q 'max_capacitance  : 0.050' $@
	! grep -Eq 'max_transition +: "0\.(5952|38)"' $@

# ------------------------------------------------------------
# 1 Synthesis
# ------------------------------------------------------------

synth: $(OUT)/1_synth.v

$(OUT)/1_synth.v: $(STAMPS)/synth.sum
	@test -n "$(RTL_FILES)" || { echo "synth: no RTL files (design.json 'files' is missing or empty)"; exit 1; }
	yosys -q -l $(LOGS)/1_synth.log -c flow/synth.tcl
	cat $(REPORTS)/synth_cells.txt

# ------------------------------------------------------------
# 2 Scan replacement
# ------------------------------------------------------------

scan: $(OUT)/2_scan.odb

INPUTS_scan = $(OUT)/2_floorplan.odb flow/setup.tcl flow/scan_replace.tcl $(SRAM_VIEWS)

$(STAMPS)/scan.sum: $(OUT)/2_floorplan.odb

$(OUT)/2_scan.odb: $(STAMPS)/scan.sum
	$(OPENROAD) flow/scan_replace.tcl 2>&1 | tee $(LOGS)/2_scan.log
	cat $(REPORTS)/scan_replace.txt

# Chains are stitched inside the placement stage (flow/scan_stitch.tcl),
# between global and detailed placement.

# ------------------------------------------------------------
# Scan shift and four-state simulation
# ------------------------------------------------------------

.PHONY: scan-shift scan-shift-bad fourstate fourstate-bad

# The shift simulation reads the stitched placed netlist until the
# finishing stage writes the final one.
SCAN_DB      := $(OUT)/4_place.odb
SCAN_NETLIST := $(OUT)/scan_shift/netlist.v
SCAN_ORDER   := $(OUT)/scan_chains.order

$(SCAN_NETLIST): $(SCAN_DB) scripts/scan_shift.tcl
	@mkdir -p $(@D)
	SCAN_DB=$(SCAN_DB) SCAN_NETLIST=$@ $(OPENROAD) scripts/scan_shift.tcl 2>&1 | tee $(LOGS)/scan_shift_netlist.log

scan-shift: $(SCAN_NETLIST)
	scripts/scan_shift.sh $(SCAN_NETLIST) $(REPORTS)/scan_chains.txt $(OUT)/scan_shift/good 2>&1 | tee $(LOGS)/scan_shift.log

# Two links swapped between chains 0 and 1 must fail the simulation.
scan-shift-bad: $(SCAN_DB)
	@mkdir -p $(OUT)/scan_shift/bad
	SCAN_DB=$(SCAN_DB) SCAN_NETLIST=$(OUT)/scan_shift/bad/netlist.v SCAN_ORDER=$(SCAN_ORDER) SCAN_SWAP=1 \
	    $(OPENROAD) scripts/scan_shift.tcl 2>&1 | tee $(LOGS)/scan_shift_bad_netlist.log
	@if scripts/scan_shift.sh $(OUT)/scan_shift/bad/netlist.v $(REPORTS)/scan_chains.txt $(OUT)/scan_shift/bad \
	    2>&1 | tee $(LOGS)/scan_shift_bad.log; then \
	    echo "scan-shift-bad: the simulation passed a netlist with swapped links"; exit 1; \
	else \
	    echo "scan-shift-bad: the simulation failed the swapped links, as it must"; \
	fi

fourstate:
	@mkdir -p $(LOGS)
	scripts/fourstate.sh $(OUT)/fourstate/good 2>&1 | tee $(LOGS)/fourstate.log

# The bench leaves hresetn unasserted, so the AHB slave must show X.
fourstate-bad:
	@mkdir -p $(LOGS)
	@if scripts/fourstate.sh $(OUT)/fourstate/bad SKIP_HRESETN 2>&1 | tee $(LOGS)/fourstate_bad.log; then \
	    echo "fourstate-bad: the simulation passed with hresetn unasserted"; exit 1; \
	else \
	    echo "fourstate-bad: the simulation failed with hresetn unasserted, as it must"; \
	fi

# ------------------------------------------------------------
# 3 Floorplan, power grid and placement
# ------------------------------------------------------------

floorplan: $(OUT)/2_floorplan.odb

$(OUT)/2_floorplan.odb: $(STAMPS)/floorplan.sum
	NETLIST=$(OUT)/1_synth.v $(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/2_floorplan.log
	cat $(REPORTS)/floorplan.txt

pdn: $(OUT)/3_pdn.odb

$(OUT)/3_pdn.odb: $(STAMPS)/pdn.sum
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(LOGS)/3_pdn.log

place: $(OUT)/4_place.odb

$(OUT)/4_place.odb: $(STAMPS)/place.sum
	QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/place.tcl 2>&1 | tee $(LOGS)/4_place.log
	$(OPENROAD) flow/place_report.tcl 2>&1 | tee $(LOGS)/4_place_report.log
	sed -n '/Final congestion report/,/^Total/p' $(LOGS)/4_place_report.log > $(REPORTS)/place_congestion.txt
	test -s $(REPORTS)/place_congestion.txt
	cat $(REPORTS)/place.txt $(REPORTS)/place_congestion.txt

# ------------------------------------------------------------
# 4 Clock trees and skew schedule
# ------------------------------------------------------------

.PHONY: cts clock-report clock-report-bad

INPUTS_cts   = $(OUT)/4_place.odb flow/setup.tcl flow/cts.tcl flow/cts_repair.tcl $(SDC_PARTS) $(SRAM_VIEWS)
SETTINGS_cts = THREADS=$(NUM_THREADS)

$(STAMPS)/cts.sum: $(OUT)/4_place.odb $(SRAM_VIEWS)

cts: $(OUT)/5_cts.odb

$(OUT)/5_cts.odb: $(STAMPS)/cts.sum
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOGS)/5_1_cts.log
	$(OPENROAD) flow/cts_repair.tcl 2>&1 | tee $(LOGS)/5_2_cts_repair.log
	cat $(REPORTS)/cts.txt

# The routed database is measured with CLOCK_DB and CLOCK_SPEF given on
# the command line. With CLOCK_SPEF_FAST as well, the fast-corner
# arrivals are reported beside them, unjudged, since the limits hold at
# the slow corner. Every pass runs, and the recipe fails at the end if
# any of them failed, so that one miss does not hide the others.
CLOCK_DB        ?= $(OUT)/5_cts.odb
CLOCK_SPEF      ?=
CLOCK_SPEF_FAST ?=

clock-report: $(CLOCK_DB)
	status=0; \
	CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF=$(CLOCK_SPEF) \
	    $(OPENROAD) scripts/clock_report.tcl 2>&1 | tee $(REPORTS)/clock_report.txt || status=1; \
	CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_NAME=scan_clk SDC_FILES=$(SHIFT_SDC) \
	    $(OPENROAD) scripts/clock_report.tcl 2>&1 | tee $(REPORTS)/clock_report_shift.txt || status=1; \
	if [ -n "$(CLOCK_SPEF_FAST)" ]; then \
	    CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF=$(CLOCK_SPEF_FAST) CLOCK_CORNER=fast CLOCK_JUDGED=0 \
	        $(OPENROAD) scripts/clock_report.tcl 2>&1 | tee $(REPORTS)/clock_report_fast.txt || status=1; \
	fi; \
	exit $$status

# A copy of the tree with one bank clock pin on a register's clock net
# must fail the report.
clock-report-bad: $(CLOCK_DB)
	CLOCK_DB=$(CLOCK_DB) BAD_DB=$(OUT)/bad/5_cts_bad.odb \
	    $(OPENROAD) scripts/make_bad_clock.tcl 2>&1 | tee $(LOGS)/make_bad_clock.log
	@if CLOCK_DB=$(OUT)/bad/5_cts_bad.odb $(OPENROAD) scripts/clock_report.tcl 2>&1 \
	    | tee $(LOGS)/clock_report_bad.log; then \
	    echo "clock-report-bad: the report passed a late macro clock pin"; exit 1; \
	else \
	    echo "clock-report-bad: the report failed the late macro clock pin, as it must"; \
	fi

# ------------------------------------------------------------
# 5 Routing, finishing, GDS and hand-off views
# ------------------------------------------------------------

.PHONY: route eco fix finish gds views check-gds-bad

HANDOFF        := $(OUT)/handoff
PLATFORM_DIR   := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_MACROS    := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
KLAYOUT_PYTHON ?= $(PYTHON_EXE)
TIMED           = /usr/bin/time -f '%E elapsed, %M kB' -o

CELL_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
    $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
CELL_GDS  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
SRAM_GDS  := $(foreach macro,$(SRAM_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(macro).gds)

STREAM = $(KLAYOUT_PYTHON) flow/gds.py --def $(OUT)/8_final.def --top $(DESIGN) \
    --tech $(PLATFORM_DIR)/sg13g2.lyt --map $(PLATFORM_DIR)/sg13g2.map \
    --layer-properties $(PLATFORM_DIR)/sg13g2.lyp --lef $(CELL_LEFS)

INPUTS_route    = $(OUT)/5_cts.odb flow/setup.tcl flow/route.tcl $(SDC_PARTS) $(SRAM_VIEWS)
SETTINGS_route  = THREADS=$(NUM_THREADS)
INPUTS_eco      = $(OUT)/7_route.odb flow/setup.tcl flow/extract.tcl flow/eco.tcl $(SDC_PARTS) $(SRAM_VIEWS)
SETTINGS_eco    = THREADS=$(NUM_THREADS)
INPUTS_fix      = $(OUT)/7_eco.odb flow/setup.tcl flow/extract.tcl flow/fix.tcl $(SDC_PARTS) $(SRAM_VIEWS)
SETTINGS_fix    = THREADS=$(NUM_THREADS)
INPUTS_finish   = $(OUT)/7_fix.odb flow/setup.tcl flow/finish.tcl $(SRAM_VIEWS)
INPUTS_gds      = $(OUT)/8_final.def flow/gds.py
INPUTS_views    = $(OUT)/8_final.odb $(OUT)/8_final.v flow/views.tcl $(SDC_PARTS) $(SRAM_VIEWS)

$(STAMPS)/route.sum:  $(OUT)/5_cts.odb $(SRAM_VIEWS)
$(STAMPS)/eco.sum:    $(OUT)/7_route.odb $(SRAM_VIEWS)
$(STAMPS)/fix.sum:    $(OUT)/7_eco.odb $(SRAM_VIEWS)
$(STAMPS)/finish.sum: $(OUT)/7_fix.odb $(SRAM_VIEWS)
$(STAMPS)/gds.sum:    $(OUT)/8_final.def
$(STAMPS)/views.sum:  $(OUT)/8_final.odb $(OUT)/8_final.v $(SRAM_VIEWS)

route: $(OUT)/7_route.odb

# The stage stops after global routing if it overflows, and keeps an
# unclean detailed route as 7_route_unclean.odb.
$(OUT)/7_route.odb: $(STAMPS)/route.sum
	$(TIMED) $(REPORTS)/route.time $(OPENROAD) flow/route.tcl 2>&1 | tee $(LOGS)/7_route.log
	grep -E '^Total (wire length|number of vias)' $(LOGS)/7_route.log | tail -n 9 > $(REPORTS)/route_wires.txt
	cat $(REPORTS)/route.txt $(REPORTS)/route_wires.txt $(REPORTS)/route.time

# Electrical, setup and hold repair in func, then hold repair in shift,
# each on parasitics extracted from the layout before it, with the
# changed nets routed again. The patched layout is extracted and timed in
# both modes. An unclean pass keeps its database as *_unclean.odb.
eco: $(OUT)/7_eco.odb

$(OUT)/7_eco.odb: $(STAMPS)/eco.sum
	EXTRACT_DB=$(OUT)/7_route.odb SPEF_PREFIX=$(OUT)/7_route \
	    $(OPENROAD) flow/extract.tcl 2>&1 | tee $(LOGS)/7_eco_extract_route.log
	ECO_MODE=func ECO_INPUT=7_route ECO_OUTPUT=7_eco_func \
	    $(TIMED) $(REPORTS)/eco_func.time $(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/7_eco_func.log
	EXTRACT_DB=$(OUT)/7_eco_func.odb SPEF_PREFIX=$(OUT)/7_eco_func SDC_FILES=$(SHIFT_SDC) \
	    $(OPENROAD) flow/extract.tcl 2>&1 | tee $(LOGS)/7_eco_extract_func.log
	ECO_MODE=shift ECO_INPUT=7_eco_func ECO_OUTPUT=7_eco SDC_FILES=$(SHIFT_SDC) \
	    $(TIMED) $(REPORTS)/eco_shift.time $(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/7_eco_shift.log
	EXTRACT_DB=$(OUT)/7_eco.odb SPEF_PREFIX=$(OUT)/7_eco \
	    $(OPENROAD) flow/extract.tcl 2>&1 | tee $(LOGS)/7_eco_extract_final.log
	EXTRACT_DB=$(OUT)/7_eco.odb SPEF_PREFIX=$(OUT)/7_eco SDC_FILES=$(SHIFT_SDC) \
	    $(OPENROAD) flow/extract.tcl 2>&1 | tee $(LOGS)/7_eco_extract_final_shift.log
	cat $(REPORTS)/eco_func.txt $(REPORTS)/eco_shift.txt $(REPORTS)/7_route_func_timing.txt \
	    $(REPORTS)/7_eco_func_timing.txt $(REPORTS)/7_eco_shift_timing.txt

# The pins that the eco stage's reroute left past a limit, repaired on its
# final extraction in shift mode, then extracted and timed in both modes.
fix: $(OUT)/7_fix.odb

$(OUT)/7_fix.odb: $(STAMPS)/fix.sum
	SDC_FILES=$(SHIFT_SDC) $(TIMED) $(REPORTS)/fix.time $(OPENROAD) flow/fix.tcl 2>&1 | tee $(LOGS)/7_fix.log
	EXTRACT_DB=$(OUT)/7_fix.odb SPEF_PREFIX=$(OUT)/7_fix \
	    $(OPENROAD) flow/extract.tcl 2>&1 | tee $(LOGS)/7_fix_extract_func.log
	EXTRACT_DB=$(OUT)/7_fix.odb SPEF_PREFIX=$(OUT)/7_fix SDC_FILES=$(SHIFT_SDC) \
	    $(OPENROAD) flow/extract.tcl 2>&1 | tee $(LOGS)/7_fix_extract_shift.log
	cat $(REPORTS)/fix.txt $(REPORTS)/7_fix_func_timing.txt $(REPORTS)/7_fix_shift_timing.txt \
	    $(REPORTS)/7_fix_func_sram_pins.txt

ifeq ($(ECO),)
finish: $(OUT)/8_final.odb

$(OUT)/8_final.odb $(OUT)/8_final.def $(OUT)/8_final.v &: $(STAMPS)/finish.sum
	$(TIMED) $(REPORTS)/finish.time $(OPENROAD) flow/finish.tcl 2>&1 | tee $(LOGS)/8_finish.log
	cat $(REPORTS)/finish.txt $(REPORTS)/finish.time
else

# In the ECO's make the final database is the base's with the change
# made on its spare cells (eco/$(ECO)/eco.tcl), in metal only. The chains
# are the base's, so the scan simulation reads the base's chain files.
INPUTS_eco_$(ECO)   = $(BASE_OUT)/8_final.odb flow/setup.tcl eco/$(ECO)/eco.tcl $(SDC_PARTS) $(SRAM_VIEWS)
SETTINGS_eco_$(ECO) = THREADS=$(NUM_THREADS)

$(STAMPS)/eco_$(ECO).sum: $(BASE_OUT)/8_final.odb $(SRAM_VIEWS)

$(OUT)/8_final.odb $(OUT)/8_final.def $(OUT)/8_final.v &: $(STAMPS)/eco_$(ECO).sum
	BASE_DIR=$(BASE_OUT) $(TIMED) $(REPORTS)/eco_$(ECO).time \
	    $(OPENROAD) eco/$(ECO)/eco.tcl 2>&1 | tee $(LOGS)/9_eco_$(ECO).log
	EXTRACT_DB=$(OUT)/8_final.odb SPEF_PREFIX=$(OUT)/8_final \
	    $(OPENROAD) flow/extract.tcl 2>&1 | tee $(LOGS)/9_eco_extract_func.log
	EXTRACT_DB=$(OUT)/8_final.odb SPEF_PREFIX=$(OUT)/8_final SDC_FILES=$(SHIFT_SDC) \
	    $(OPENROAD) flow/extract.tcl 2>&1 | tee $(LOGS)/9_eco_extract_shift.log
	cp $(BASE_OUT)/scan_chains.order $(OUT)/scan_chains.order
	cp $(BASE_OUT)/reports/scan_chains.txt $(REPORTS)/scan_chains.txt
	cat $(REPORTS)/eco_$(ECO).txt $(REPORTS)/8_final_func_timing.txt $(REPORTS)/8_final_shift_timing.txt
endif

gds: $(OUT)/8_final.gds

$(OUT)/8_final.gds: $(STAMPS)/gds.sum
	QT_QPA_PLATFORM=offscreen $(TIMED) $(REPORTS)/gds.time \
	    $(STREAM) --gds $(CELL_GDS) $(SRAM_GDS) --out $@ --png $(OUT)/8_final.png 2>&1 | tee $(LOGS)/8_gds.log
	cat $(REPORTS)/gds.time

# A stream without the SRAM layouts must fail the empty-cell check.
check-gds-bad: $(OUT)/8_final.def
	@mkdir -p $(OUT)/bad
	@if $(STREAM) --gds $(CELL_GDS) --out $(OUT)/bad/8_final_bad.gds 2>&1 | tee $(LOGS)/gds_bad.log; then \
	    echo "check-gds-bad: the stream passed without the SRAM layouts"; exit 1; \
	else \
	    echo "check-gds-bad: the stream failed without the SRAM layouts, as it must"; \
	fi

# Each corner and mode is a session of its own. The functional sessions
# extract the SPEF that the shift sessions then read. The views land in
# build/alehoof_acq/handoff/:
#
#   alehoof_acq.gds                  final layout, SRAM layouts merged
#   alehoof_acq.v                    final netlist, scan chains included
#   alehoof_acq.lef                  abstract
#   alehoof_acq_func_slow.lib        timing models, func and shift modes
#   alehoof_acq_func_fast.lib          at the slow and fast corners
#   alehoof_acq_shift_slow.lib
#   alehoof_acq_shift_fast.lib
#   alehoof_acq_slow.spef            parasitics, capacitance x1.12
#   alehoof_acq_fast.spef            parasitics, capacitance x0.88
#   alehoof_acq_func.sdc             constraints as plain SDC
#   alehoof_acq_shift.sdc
#
# The LEF and the four Liberty files are committed under views/, and
# sign-off compares them with the ones built here. Copy them there after
# a release run.
VIEW_SESSIONS := slow:func fast:func slow:shift fast:shift
INPUTS_views  += $(OUT)/8_final.gds

$(STAMPS)/views.sum: $(OUT)/8_final.gds

views: $(HANDOFF)/$(DESIGN).v

$(HANDOFF)/$(DESIGN).v: $(STAMPS)/views.sum
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	for view in $(VIEW_SESSIONS); do \
	    CORNER=$${view%:*} MODE=$${view#*:} HANDOFF_DIR=$(HANDOFF) \
	        $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/views_$${view/:/_}.log || exit 1; \
	done
	cp $(OUT)/8_final.gds $(HANDOFF)/$(DESIGN).gds
	cp $(OUT)/8_final.v $@
	head -n 20 $(REPORTS)/final_timing_*.txt
	ls -l $(HANDOFF)

# ------------------------------------------------------------
# Checks
# ------------------------------------------------------------

# The ECO moves no cell, so its make checks the base's placed database.
PLACED_DB ?= $(OUT)/4_place.odb

check-floorplan: $(PLACED_DB)
	PLACED_DB=$(PLACED_DB) $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

# A placed database with one bank rotated and one ADC pin moved north
# must fail the floorplan check.
check-floorplan-bad: $(PLACED_DB)
	PLACED_DB=$(PLACED_DB) BAD_DB=$(OUT)/bad/4_place_bad.odb \
	    $(OPENROAD) scripts/make_bad_floorplan.tcl 2>&1 | tee $(LOGS)/make_bad_floorplan.log
	@if PLACED_DB=$(OUT)/bad/4_place_bad.odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 \
	    | tee $(LOGS)/check_floorplan_bad.log; then \
	    echo "check-floorplan-bad: the check passed a bad floorplan"; exit 1; \
	else \
	    echo "check-floorplan-bad: the check failed the bad floorplan, as it must"; \
	fi

# Spare clusters of a database: place, contents, use and reach
# (scripts/spare_report.tcl). A cluster short of a cell, or a spare
# flip-flop off its chain, fails. With one spare taken out, it must fail.
SPARE_DB ?= $(OUT)/8_final.odb

spare-report: $(SPARE_DB)
	@mkdir -p $(REPORTS)
	SPARE_DB=$(SPARE_DB) $(OPENROAD) scripts/spare_report.tcl 2>&1 | tee $(REPORTS)/spares.txt

spare-report-bad: $(SPARE_DB)
	@mkdir -p $(LOGS)
	@if SPARE_DB=$(SPARE_DB) SPARE_DROP=spare_c05_nand2_1_0 $(OPENROAD) scripts/spare_report.tcl 2>&1 \
	    | tee $(LOGS)/spare_report_bad.log; then \
	    echo "spare-report-bad: the report passed a cluster without one of its spares"; exit 1; \
	elif ! grep -q "^spare_report: cluster 5 holds 2 sg13g2_nand2_1 of 3" $(LOGS)/spare_report_bad.log; then \
	    echo "spare-report-bad: the report failed without finding the missing spare, so it did not run"; exit 1; \
	else \
	    echo "spare-report-bad: the report failed the missing spare, as it must"; \
	fi

# The final GDS against a copy of the kit's antenna deck that counts a
# diode only at the layers that already join it (scripts/antenna_strict.sh).
# With the top's antenna diodes taken out, the check must fail.
antenna-strict: $(OUT)/8_final.gds
	scripts/antenna_strict.sh $(OUT)/8_final.gds $(OUT)/antenna_strict $(NUM_THREADS) 2>&1 \
	    | tee $(LOGS)/antenna_strict.log

antenna-strict-bad: $(OUT)/8_final.gds
	@if scripts/antenna_strict.sh $(OUT)/8_final.gds $(OUT)/bad/antenna_strict $(NUM_THREADS) no-diodes 2>&1 \
	    | tee $(LOGS)/antenna_strict_bad.log; then \
	    echo "antenna-strict-bad: the check passed a layout without antenna diodes"; exit 1; \
	elif ! grep -Eq "^antenna_strict: FAIL, [1-9][0-9]* antenna markers" $(LOGS)/antenna_strict_bad.log; then \
	    echo "antenna-strict-bad: the check failed without counting antenna markers, so it did not run"; exit 1; \
	else \
	    echo "antenna-strict-bad: the check failed the layout without antenna diodes, as it must"; \
	fi

# The hand-off views read as an integrator reads them: OpenSTA with the
# final netlist, the corner's SPEF, the mode's plain SDC and the kit's
# Liberty, one session per corner and mode (scripts/views_read.tcl). Any
# negative slack, unread file or uncomputed slack fails.
STA := sta -no_init -threads $(NUM_THREADS) -exit
VIEWS_READ_SDC_func  = $(HANDOFF)/$(DESIGN)_func.sdc
VIEWS_READ_SDC_shift = $(HANDOFF)/$(DESIGN)_shift.sdc

views-read: $(HANDOFF)/$(DESIGN).v
	status=0; \
	for view in $(VIEW_SESSIONS); do \
	    corner=$${view%:*}; mode=$${view#*:}; \
	    if [ $$mode = func ]; then sdc=$(VIEWS_READ_SDC_func); else sdc=$(VIEWS_READ_SDC_shift); fi; \
	    CORNER=$$corner MODE=$$mode SDC_FILE=$$sdc HANDOFF_DIR=$(HANDOFF) KIT_LIB=$(KIT_LIB) \
	        $(STA) scripts/views_read.tcl > $(LOGS)/views_read_$${mode}_$$corner.log 2>&1 || status=1; \
	    grep -h "^views_read:" $(LOGS)/views_read_$${mode}_$$corner.log || status=1; \
	done; \
	exit $$status

# The func SDC with the clk_smp period cut from 8.510 to 4.000 ns must
# fail at the slow corner with a negative setup slack.
views-read-bad: $(HANDOFF)/$(DESIGN).v
	@mkdir -p $(OUT)/bad
	sed -E 's/^(create_clock -name clk_smp -period )[0-9.]+/\14.0000/' $(HANDOFF)/$(DESIGN)_func.sdc \
	    > $(OUT)/bad/$(DESIGN)_func_fast_clock.sdc
	@if cmp -s $(HANDOFF)/$(DESIGN)_func.sdc $(OUT)/bad/$(DESIGN)_func_fast_clock.sdc; then \
	    echo "views-read-bad: the period of clk_smp was not found in the SDC"; exit 1; \
	fi
	@if CORNER=slow MODE=func SDC_FILE=$(OUT)/bad/$(DESIGN)_func_fast_clock.sdc HANDOFF_DIR=$(HANDOFF) \
	    KIT_LIB=$(KIT_LIB) $(STA) scripts/views_read.tcl > $(LOGS)/views_read_bad.log 2>&1; then \
	    grep -h "^views_read:" $(LOGS)/views_read_bad.log; \
	    echo "views-read-bad: the read passed with clk_smp at 4 ns"; exit 1; \
	elif ! grep -Eq "^views_read: FAIL, func slow setup slack -" $(LOGS)/views_read_bad.log; then \
	    grep -h "^views_read:" $(LOGS)/views_read_bad.log; \
	    echo "views-read-bad: the read failed without a negative setup slack, so it did not run"; exit 1; \
	else \
	    grep -h "^views_read:" $(LOGS)/views_read_bad.log; \
	    echo "views-read-bad: the read failed with clk_smp at 4 ns, as it must"; \
	fi

early: $(OUT)/4_place.odb
	signoff run signoff/$(DESIGN).toml --early $(OUT)/4_place.odb

# ------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------

# Every stage to GDS and the views, the sign-off command, then the
# project's own scripts. Each step runs even when an earlier one fails,
# and the target fails if any of them did. SIGNOFF_FLAGS=--record
# renews runs/signoff.csv.
SIGNOFF_CORES ?= 8
SIGNOFF_FLAGS ?=

.PHONY: signoff eco-src eco-build eco-signoff eco-signoff-all own-checks

signoff: $(OUT)/8_final.gds views
	status=0; \
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) 2>&1 | tee $(LOGS)/signoff.log || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

# ------------------------------------------------------------
# Metal-only ECO
# ------------------------------------------------------------

# The change of eco/$(ECO_NAME)/ is made on the base's routed database in
# a make of its own, whose OUT is the ECO folder and whose sources are a
# copy of rtl/, tb/, model/ and design.json with the ECO's patches
# applied. rtl/, tb/ and the flow stay as the base's, so that the base is
# rebuilt exactly. make eco-signoff-all ECO_NAME=NAME builds the base to
# GDS, then the ECO, and signs off the ECO with signoff/$(DESIGN)_eco.toml.
# The patches of an ECO apply only to the sources of the release that it
# changes.
ECO_PATCHES := $(sort $(wildcard eco/$(ECO_NAME)/*.patch))
ECO_MAKE     = $(MAKE) OUT=$(ECO_OUT) ECO=$(ECO_NAME) DESIGN_JSON=$(ECO_SRC)/design.json \
    RTL_DIR=$(ECO_SRC)/rtl PLACED_DB=$(BASE_OUT)/4_place.odb

eco-src: $(ECO_SRC)/design.json

# Paths in the copy's design.json are made relative to the project root,
# where the sign-off command and the scripts run.
$(ECO_SRC)/design.json: design.json $(ECO_PATCHES) $(wildcard rtl/*.sv tb/*.sv tb/*.svh model/*.py)
	@test -n "$(ECO_NAME)" || { echo "eco-src: ECO_NAME names no ECO"; exit 1; }
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	sed -i -E -e 's#"(rtl|tb|model)/#"$(ECO_SRC)/\1/#g' -e 's#"tb"#"$(ECO_SRC)/tb"#g' $@

ifeq ($(ECO),)
eco-signoff-all: $(OUT)/8_final.gds $(ECO_SRC)/design.json
	$(ECO_MAKE) eco-signoff

eco-build: $(OUT)/8_final.gds $(ECO_SRC)/design.json
	$(ECO_MAKE) $(ECO_OUT)/8_final.gds views
else
eco-signoff: $(OUT)/8_final.gds views $(OUT)/1_synth.v
	status=0; \
	signoff run signoff/$(DESIGN)_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) 2>&1 | tee $(LOGS)/signoff.log || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) gds-base-layers gds-base-layers-bad || status=1; \
	exit $$status
endif

# ------------------------------------------------------------
# Base layers of the ECO
# ------------------------------------------------------------

# A metal-only ECO leaves every layer below Metal1 as the base drew it.
# Each layer of ECO_GDS is compared with BASE_GDS by an XOR of its
# flattened geometry, the layers named and classed from the kit's layer
# properties and layer map. Metal and via changes are listed, and a base
# layer that differs or a layer that the kit doesn't name fails.
BASE_GDS ?= $(BASE_OUT)/8_final.gds
ECO_GDS  ?= $(OUT)/8_final.gds
GDS_BASE_LAYERS = $(KLAYOUT_PYTHON) scripts/gds_base_layers.py --top $(DESIGN) --threads $(NUM_THREADS) \
    --map $(PLATFORM_DIR)/sg13g2.map --layer-properties $(PLATFORM_DIR)/sg13g2.lyp
GDS_MOVED_CELL = $(OUT)/bad/$(DESIGN)_moved_cell.gds

.PHONY: gds-base-layers gds-base-layers-bad
gds-base-layers: $(BASE_GDS) $(ECO_GDS)
	@if [ "$(abspath $(BASE_GDS))" = "$(abspath $(ECO_GDS))" ]; then \
	    echo "gds_base_layers: FAIL, BASE_GDS and ECO_GDS are the same file"; exit 1; \
	fi
	@mkdir -p $(LOGS) $(REPORTS)
	$(TIMED) $(REPORTS)/gds_base_layers.time $(GDS_BASE_LAYERS) --base $(BASE_GDS) --eco $(ECO_GDS) \
	    2>&1 | tee $(LOGS)/gds_base_layers.log
	cat $(REPORTS)/gds_base_layers.time

# One standard cell of the ECO layout moved by one site (0.48 um) must
# fail on the base layers.
gds-base-layers-bad: $(BASE_GDS) $(ECO_GDS)
	@mkdir -p $(OUT)/bad $(LOGS)
	$(KLAYOUT_PYTHON) scripts/gds_base_layers_bad.py $(ECO_GDS) $(GDS_MOVED_CELL) --change moved --top $(DESIGN) \
	    --map $(PLATFORM_DIR)/sg13g2.map --layer-properties $(PLATFORM_DIR)/sg13g2.lyp
	@if $(GDS_BASE_LAYERS) --base $(BASE_GDS) --eco $(GDS_MOVED_CELL) > $(LOGS)/gds_base_layers_bad.log 2>&1; then \
	    grep -h "^gds_base_layers:" $(LOGS)/gds_base_layers_bad.log; \
	    echo "gds-base-layers-bad: the check passed a layout with one cell moved by one site"; exit 1; \
	elif ! grep -q "^gds_base_layers: FAIL, base layers differ: " $(LOGS)/gds_base_layers_bad.log; then \
	    grep -h "^gds_base_layers:" $(LOGS)/gds_base_layers_bad.log; \
	    echo "gds-base-layers-bad: the check failed without a base-layer difference, so it did not compare"; exit 1; \
	else \
	    grep -h "^gds_base_layers:" $(LOGS)/gds_base_layers_bad.log; \
	    echo "gds-base-layers-bad: the check failed the layout with one cell moved by one site, as it must"; \
	fi

own-checks: $(OUT)/8_final.odb
	status=0; \
	$(MAKE) clock-report CLOCK_DB=$(OUT)/8_final.odb CLOCK_SPEF=$(HANDOFF)/$(DESIGN)_slow.spef \
	    CLOCK_SPEF_FAST=$(HANDOFF)/$(DESIGN)_fast.spef || status=1; \
	$(MAKE) clock-report-bad CLOCK_DB=$(OUT)/8_final.odb || status=1; \
	$(MAKE) scan-shift SCAN_DB=$(OUT)/8_final.odb || status=1; \
	$(MAKE) scan-shift-bad SCAN_DB=$(OUT)/8_final.odb || status=1; \
	$(MAKE) fourstate fourstate-bad || status=1; \
	RTL_DIR=$(RTL_DIR) scripts/capture_latency.sh 2>&1 | tee $(LOGS)/capture_latency.log || status=1; \
	$(MAKE) check-floorplan check-floorplan-bad || status=1; \
	$(MAKE) spare-report spare-report-bad SPARE_DB=$(OUT)/8_final.odb || status=1; \
	$(MAKE) antenna-strict antenna-strict-bad || status=1; \
	$(MAKE) views-read views-read-bad || status=1; \
	exit $$status

clean:
	rm -rf $(OUT)

# ------------------------------------------------------------
# Pictures
# ------------------------------------------------------------

# The picture depends on its database, so its NUM_THREADS must be the
# build's own (see above), or the stages before it run again.
PICTURE_DB ?= $(OUT)/4_place.odb
PICTURE    ?= doc/img/placement.png

picture: $(PICTURE_DB)
	PICTURE_DB=$(PICTURE_DB) PICTURE_PNG=$(PICTURE) QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) scripts/layout_picture.tcl

# Spare clusters are marked on the routed layout, with the spares that
# an ECO used filled in (scripts/spare_picture.py). The ECO's picture
# comes from make spare-picture OUT=build/alehoof_acq_eco.
SPARE_PICTURE_GDS ?= $(OUT)/8_final.gds
SPARE_PICTURE_DEF ?= $(OUT)/8_final.def
SPARE_PICTURE     ?= doc/img/spares.png

.PHONY: spare-picture
spare-picture: $(SPARE_PICTURE_GDS) $(SPARE_PICTURE_DEF)
	mkdir -p $(dir $(SPARE_PICTURE))
	QT_QPA_PLATFORM=offscreen $(KLAYOUT_PYTHON) scripts/spare_picture.py \
	    --gds $(SPARE_PICTURE_GDS) --def $(SPARE_PICTURE_DEF) \
	    --lyp $(PLATFORM_DIR)/sg13g2.lyp --png $(SPARE_PICTURE)
