# Croaker-SRLR build

include flow/config.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

FLOW_HOME ?= /opt/orfs/flow
BUILD_DIR ?= build/srlr
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC   = constraints/func.sdc
SHIFT_SDC  = constraints/shift.sdc
FLOW_DIR   = flow
PYTHON    ?= python3
PYTHON_EXE ?= python3

export FLOW_HOME PLATFORM_DIR DESIGN_NAME THREADS LIB_DIR CELL_LIBS MACRO_LIBS DFF_LIB TECH_LEF SC_LEFS MACRO_LEFS MACROS
export DONT_USE_CELLS ABC_CLOCK_PS ABC_DRIVER ABC_LOAD_FF TIEHI_CELL TIELO_CELL BUF_CELL RTL_FILES
export OUTLINE_WIDTH OUTLINE_HEIGHT CORE_UTIL CORE_MARGIN MACRO_HALO ROWBUF_CHANNEL TAP_CELL TAP_DISTANCE PIN_LAYER_H PIN_LAYER_V
export SIGNAL_LAYERS CLOCK_LAYERS PLACE_DENSITY SETUP_MARGIN FUNC_SDC SHIFT_SDC FLOW_DIR LOOP_REGISTERS LOOP_SLACK_MIN_PS REPAIR_TIMING_ARGS PLACE_DONT_USE
export FAST_CELL_LIBS CTS_ROOT_BUFFER CTS_BUFFERS CTS_MEMORY_BUFFER CTS_MEMORY_LEVELS CTS_REPAIR_TIMING_ARGS CTS_BALANCE_TOLERANCE CTS_TREE_ALLOWANCE HOLD_MARGIN HOLD_REPAIR_ARGS ROUTE_LAYER_ADJUSTMENT ROUTE_THREADS \
  ROUTE_CONGESTION_ITERATIONS
export FILL_CELLS GDS_ALLOW_EMPTY NOTCH_CORNER_BAND NOTCH_CORNER_REACH ROWBUF_NOTCH_GAP
export GRT_SLEW_MARGIN ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_SLEW_MARGIN ECO_CAP_MARGIN ECO_REPAIR_TIMING_ARGS ECO_ROUNDS ECO_SETUP_GOAL ECO_HOLD_GOAL ECO_SLEW_BUFFER ECO_LATER_SETUP_MARGIN

# settings that each stage reads, stamped with its input files
SYNTH_SETTINGS = DESIGN_NAME CELL_LIBS MACRO_LIBS DFF_LIB DONT_USE_CELLS ABC_CLOCK_PS ABC_DRIVER ABC_LOAD_FF TIEHI_CELL TIELO_CELL BUF_CELL
FLOORPLAN_SETTINGS = CELL_LIBS MACRO_LIBS TECH_LEF SC_LEFS MACRO_LEFS MACROS OUTLINE_WIDTH OUTLINE_HEIGHT CORE_UTIL CORE_MARGIN MACRO_HALO \
  ROWBUF_CHANNEL TAP_CELL TAP_DISTANCE PIN_LAYER_H PIN_LAYER_V SIGNAL_LAYERS CLOCK_LAYERS PLACE_DONT_USE TIEHI_CELL TIELO_CELL \
  NOTCH_CORNER_BAND NOTCH_CORNER_REACH ROWBUF_NOTCH_GAP
GLOBAL_SETTINGS = CELL_LIBS MACRO_LIBS SIGNAL_LAYERS CLOCK_LAYERS PLACE_DONT_USE PLACE_DENSITY THREADS
PLACE_SETTINGS = CELL_LIBS MACRO_LIBS SIGNAL_LAYERS CLOCK_LAYERS PLACE_DONT_USE SETUP_MARGIN REPAIR_TIMING_ARGS LOOP_REGISTERS
CTS_SETTINGS = CELL_LIBS FAST_CELL_LIBS MACRO_LIBS SIGNAL_LAYERS CLOCK_LAYERS PLACE_DONT_USE SETUP_MARGIN CTS_ROOT_BUFFER \
  CTS_BUFFERS CTS_MEMORY_BUFFER CTS_MEMORY_LEVELS CTS_REPAIR_TIMING_ARGS CTS_BALANCE_TOLERANCE CTS_TREE_ALLOWANCE HOLD_MARGIN HOLD_REPAIR_ARGS THREADS
GLOBAL_ROUTE_SETTINGS = CELL_LIBS FAST_CELL_LIBS MACRO_LIBS SIGNAL_LAYERS CLOCK_LAYERS PLACE_DONT_USE ROUTE_LAYER_ADJUSTMENT SETUP_MARGIN \
  ROUTE_CONGESTION_ITERATIONS GRT_SLEW_MARGIN CTS_REPAIR_TIMING_ARGS HOLD_MARGIN HOLD_REPAIR_ARGS THREADS
ROUTE_SETTINGS = CELL_LIBS FAST_CELL_LIBS MACRO_LIBS SIGNAL_LAYERS CLOCK_LAYERS PLACE_DONT_USE ROUTE_THREADS
ECO_SETTINGS = CELL_LIBS FAST_CELL_LIBS MACRO_LIBS SIGNAL_LAYERS CLOCK_LAYERS PLACE_DONT_USE ROUTE_THREADS THREADS HOLD_REPAIR_ARGS \
  ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_SLEW_MARGIN ECO_CAP_MARGIN ECO_REPAIR_TIMING_ARGS ECO_ROUNDS ECO_SETUP_GOAL ECO_HOLD_GOAL ECO_SLEW_BUFFER ECO_LATER_SETUP_MARGIN
FINAL_SETTINGS = CELL_LIBS FAST_CELL_LIBS MACRO_LIBS SIGNAL_LAYERS CLOCK_LAYERS FILL_CELLS GDS_ALLOW_EMPTY GDS_FILES TECH_LEF SC_LEFS \
  MACRO_LEFS
settings = $(foreach name,$(1),'$(name)=$($(name))')

OPENROAD = openroad -no_init -exit
ODB_PYTHON = openroad -python -no_init -exit
STAMP = flow/stamp.sh

SYNTH = $(BUILD_DIR)/synth
FLOORPLAN = $(BUILD_DIR)/floorplan
GLOBAL = $(BUILD_DIR)/global
PLACE = $(BUILD_DIR)/place
CTS = $(BUILD_DIR)/cts
GLOBAL_ROUTE = $(BUILD_DIR)/global_route
ROUTE = $(BUILD_DIR)/route
ECO = $(BUILD_DIR)/eco
FINAL = $(BUILD_DIR)/final

.PHONY: synth floorplan global-place place cts global-route route eco final checks checks-utilization checks-floorplan checks-vt checks-loop \
  test-checks early ci-flow clock-reports signoff FORCE

FORCE:

synth: $(SYNTH)/synth.v
floorplan: $(FLOORPLAN)/floorplan.odb
global-place: $(GLOBAL)/place_global.odb
place: $(PLACE)/place.odb
cts: $(CTS)/cts.odb
global-route: $(GLOBAL_ROUTE)/global_route.odb
route: $(ROUTE)/route.odb
eco: $(ECO)/eco.odb
final: $(FINAL)/final.odb $(FINAL)/final.gds

# synthesis
$(SYNTH)/inputs.sha: FORCE
	@$(STAMP) $@ $(RTL_FILES) flow/synth.tcl flow/cell_counts.py $(call settings,$(SYNTH_SETTINGS))

$(SYNTH)/synth.v: $(SYNTH)/inputs.sha
	STAGE_DIR=$(@D) yosys -q -l $(@D)/synth.log -c flow/synth.tcl
	$(PYTHON) flow/cell_counts.py $(@D)/synth_stat.json > $(@D)/cell_counts.txt
	cat $(@D)/cell_counts.txt

# floorplan: outline and rows, notch, macros, pins, taps and power grid
$(FLOORPLAN)/inputs.sha: $(SYNTH)/synth.v FORCE
	@$(STAMP) $@ $(SYNTH)/synth.v $(FUNC_SDC) flow/load.tcl flow/floorplan.tcl flow/notch.py flow/macros.py flow/pins.py \
	  flow/scan_swap.py flow/pdn.tcl $(call settings,$(FLOORPLAN_SETTINGS))

$(FLOORPLAN)/floorplan.odb: $(FLOORPLAN)/inputs.sha
	STAGE_DIR=$(@D) INPUT_NETLIST=$(SYNTH)/synth.v $(OPENROAD) -log $(@D)/1_init.log flow/floorplan.tcl
	$(ODB_PYTHON) flow/notch.py $(@D)/floorplan_init.odb $(@D)/floorplan_notch.odb 2>&1 | tee $(@D)/2_notch.log
	$(ODB_PYTHON) flow/macros.py $(@D)/floorplan_notch.odb $(@D)/floorplan_macros.odb 2>&1 | tee $(@D)/3_macros.log
	$(ODB_PYTHON) flow/pins.py $(@D)/floorplan_macros.odb $(@D)/floorplan_pins.odb 2>&1 | tee $(@D)/4_pins.log
	$(ODB_PYTHON) flow/scan_swap.py $(@D)/floorplan_pins.odb $(@D)/floorplan_scan.odb 2>&1 | tee $(@D)/5_scan.log
	STAGE_DIR=$(@D) INPUT_DB=$(@D)/floorplan_scan.odb $(OPENROAD) -log $(@D)/6_pdn.log flow/pdn.tcl

# global placement: rough placement for the scan stitch, then the placer proper
$(GLOBAL)/inputs.sha: $(FLOORPLAN)/floorplan.odb FORCE
	@$(STAMP) $@ $(FLOORPLAN)/floorplan.odb $(FUNC_SDC) flow/load.tcl flow/place_initial.tcl flow/scan_stitch.py \
	  flow/place_global.tcl $(call settings,$(GLOBAL_SETTINGS))

$(GLOBAL)/place_global.odb: $(GLOBAL)/inputs.sha
	STAGE_DIR=$(@D) INPUT_DB=$(FLOORPLAN)/floorplan.odb $(OPENROAD) -log $(@D)/1_initial.log flow/place_initial.tcl
	$(ODB_PYTHON) flow/scan_stitch.py $(@D)/place_initial.odb $(@D)/place_stitched.odb 2>&1 | tee $(@D)/2_stitch.log
	STAGE_DIR=$(@D) INPUT_DB=$(@D)/place_stitched.odb $(OPENROAD) -log $(@D)/3_global.log flow/place_global.tcl

# placement: repair at the slow corner, detailed placement
$(PLACE)/inputs.sha: $(GLOBAL)/place_global.odb FORCE
	@$(STAMP) $@ $(GLOBAL)/place_global.odb $(FUNC_SDC) flow/load.tcl flow/place.tcl flow/checks.tcl \
	  $(call settings,$(PLACE_SETTINGS))

$(PLACE)/place.odb: $(PLACE)/inputs.sha
	STAGE_DIR=$(@D) INPUT_DB=$(GLOBAL)/place_global.odb QT_QPA_PLATFORM=offscreen $(OPENROAD) -log $(@D)/4_place.log flow/place.tcl

# clock trees, setup repair at SS, hold repair at FF
$(CTS)/inputs.sha: $(PLACE)/place.odb FORCE
	@$(STAMP) $@ $(PLACE)/place.odb $(FUNC_SDC) flow/load_corners.tcl flow/cts.tcl $(call settings,$(CTS_SETTINGS))

$(CTS)/cts.odb: $(CTS)/inputs.sha
	STAGE_DIR=$(@D) INPUT_DB=$(PLACE)/place.odb $(OPENROAD) -log $(@D)/cts.log flow/cts.tcl

# global routing
$(GLOBAL_ROUTE)/inputs.sha: $(CTS)/cts.odb FORCE
	@$(STAMP) $@ $(CTS)/cts.odb $(FUNC_SDC) flow/load_corners.tcl flow/global_route.tcl $(call settings,$(GLOBAL_ROUTE_SETTINGS))

$(GLOBAL_ROUTE)/global_route.odb: $(GLOBAL_ROUTE)/inputs.sha
	STAGE_DIR=$(@D) INPUT_DB=$(CTS)/cts.odb $(OPENROAD) -log $(@D)/global_route.log flow/global_route.tcl

# detailed routing
$(ROUTE)/inputs.sha: $(GLOBAL_ROUTE)/global_route.odb FORCE
	@$(STAMP) $@ $(GLOBAL_ROUTE)/global_route.odb flow/load_corners.tcl flow/route.tcl $(call settings,$(ROUTE_SETTINGS))

$(ROUTE)/route.odb: $(ROUTE)/inputs.sha
	STAGE_DIR=$(@D) INPUT_DB=$(GLOBAL_ROUTE)/global_route.odb $(OPENROAD) -log $(@D)/route.log flow/route.tcl

# rounds of repair on the extracted parasitics of the routed database, each with its incremental routing
# (flow/eco_rounds.sh, flow/eco.tcl, flow/eco_route.tcl)
$(ECO)/inputs.sha: $(ROUTE)/route.odb FORCE
	@$(STAMP) $@ $(ROUTE)/route.odb $(FUNC_SDC) flow/load_corners.tcl flow/eco_rounds.sh flow/eco_extract.tcl flow/eco.tcl \
	  flow/eco_route.tcl $(call settings,$(ECO_SETTINGS))

$(ECO)/eco.odb: $(ECO)/inputs.sha
	STAGE_DIR=$(@D) INPUT_DB=$(ROUTE)/route.odb OPENROAD='$(OPENROAD)' bash flow/eco_rounds.sh 2>&1 | tee $(@D)/eco_rounds.log
	$(PYTHON) scripts/drc_summary.py $(@D)/eco_drc.rpt | tee $(@D)/drc_summary.txt

# fill, final database, parasitics and the GDS
$(FINAL)/inputs.sha: $(ECO)/eco.odb FORCE
	@$(STAMP) $@ $(ECO)/eco.odb $(FUNC_SDC) flow/load_corners.tcl flow/final.tcl flow/picture.py $(call settings,$(FINAL_SETTINGS))

$(FINAL)/final.odb: $(FINAL)/inputs.sha
	STAGE_DIR=$(@D) INPUT_DB=$(ECO)/eco.odb QT_QPA_PLATFORM=offscreen $(OPENROAD) -log $(@D)/final.log flow/final.tcl
	$(ODB_PYTHON) flow/picture.py $@ $(@D)/layout.png

$(FINAL)/klayout.lyt: $(FINAL)/final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $@ \
	  --lef-files $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) --reference-dir $(@D)

$(FINAL)/final.gds: $(FINAL)/final.odb $(FINAL)/klayout.lyt
	klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(@D)/final.def -rd in_files="$(GDS_FILES)" -rd seal_file="" \
	  -rd out_file=$@ -rd tech_file=$(@D)/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py \
	  2>&1 | tee $(@D)/gds.log
	! grep -q '^\[ERROR\]' $(@D)/gds.log
	klayout -zz -rd gds=$@ -rd layers=$(PLATFORM_DIR)/KLayout/asap7.lyp -rd output=$(@D)/gds.png -r flow/layout_picture.py

# clock figures at each corner, one corner a session
CLOCK_DB ?= $(CTS)/cts.odb
CLOCK_REPORT_DIR ?= $(CTS)
CLOCK_SPEF ?=
clock-reports:
	CORNER=slow CORNER_LIBS="$(CELL_LIBS)" INPUT_DB=$(CLOCK_DB) $(if $(CLOCK_SPEF),SPEF=$(CLOCK_SPEF)) \
	  $(OPENROAD) scripts/clock_report.tcl | tee $(CLOCK_REPORT_DIR)/clock_slow.rpt
	CORNER=fast CORNER_LIBS="$(FAST_CELL_LIBS)" INPUT_DB=$(CLOCK_DB) $(if $(CLOCK_SPEF),SPEF=$(CLOCK_SPEF)) \
	  $(OPENROAD) scripts/clock_report.tcl | tee $(CLOCK_REPORT_DIR)/clock_fast.rpt

# the project's own floorplan, Vt and loop checks on a placed database (the repaired one unless named)
CHECK_DB ?= $(PLACE)/place.odb

LOOP_SPEF ?=

checks: checks-utilization checks-floorplan checks-vt checks-loop

checks-utilization: $(CHECK_DB)
	$(ODB_PYTHON) scripts/l_utilization.py $(CHECK_DB)

checks-floorplan: $(CHECK_DB)
	$(ODB_PYTHON) scripts/check_floorplan.py $(CHECK_DB)

checks-vt: $(CHECK_DB)
	$(ODB_PYTHON) scripts/vt_share.py $(CHECK_DB)

checks-loop: $(CHECK_DB)
	INPUT_DB=$(CHECK_DB) $(if $(LOOP_SPEF),SPEF=$(LOOP_SPEF)) $(OPENROAD) scripts/loop_slack.tcl

# each check must fail on a bad input
test-checks: $(CHECK_DB)
	tests/checks/bad_cases.sh $(CHECK_DB)

early: $(CHECK_DB)
	signoff run signoff/srlr.toml --early $(CHECK_DB) -j $(THREADS)

# CI: the flow through placement and its repair, and the checks on it
# The legalized global placement without repair served until the window-advance loop read -105.5 ps there on the
# netlist of commit f9f18ff, against +79.9 ps after the placement's repair: its unrepaired gates say little of the
# loop that the flow builds.
ci-flow: $(PLACE)/place.odb
	$(MAKE) checks test-checks early CHECK_DB=$(PLACE)/place.odb

# the whole level from a clean checkout to GDS, the project's own checks and the signoff command, outside CI
signoff:
	scripts/signoff.sh

# the project's test command, which CI runs through .ci/run
.PHONY: test
test:
	tests/run_all.sh

# the reference model on each case's input streams, checked against the case's expected dst_ stream
MODEL_CASES ?= $(patsubst %/,%,$(sort $(dir $(wildcard tests/cases/*/dst.hex))))
MODEL_EXPECT ?=
.PHONY: model-check
model-check:
	@mkdir -p $(BUILD_DIR)/model
	status=0; for case in $(MODEL_CASES); do \
	  $(PYTHON) model/run_streams.py $$case --out $(BUILD_DIR)/model/$$(basename $$case).dst.hex \
	    --expect $(or $(MODEL_EXPECT),$$case/dst.hex) || status=1; \
	done; exit $$status

# cells by unit: the flat netlist's cells by unit, beside each unit mapped on its own; prints the sizing table
UNIT_NETLIST ?= $(SYNTH)/synth.v
.PHONY: unit-sizes
unit-sizes: $(UNIT_NETLIST)
	@mkdir -p $(BUILD_DIR)/units
	STAGE_DIR=$(BUILD_DIR)/units yosys -q -l $(BUILD_DIR)/units/synth_units.log -c scripts/synth_units.tcl
	$(PYTHON) scripts/unit_size_table.py $(UNIT_NETLIST) $(BUILD_DIR)/units/units_stat.json | tee $(BUILD_DIR)/units/unit_sizes.rst

# hand-off views
include flow/views.mk

# power at the workload and at idle
include flow/power.mk

