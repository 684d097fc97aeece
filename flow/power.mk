# Power of the final database at the workload and at idle, at the slow, typical and fast corners

POWER_DB ?= $(FINAL_DB)
POWER_SPEF ?= $(VIEWS_DIR)/$(DESIGN_NAME).spef
POWER_NETLIST ?= $(VIEWS_DIR)/$(DESIGN_NAME).v
# the workload's activity as the sign-off's power check writes it, from the copy of the recording run's folder that
# scripts/signoff.sh keeps (a later signoff run empties build/signoff/srlr)
POWER_WORKLOAD_ACTIVITY ?= $(BUILD_DIR)/signoff_record/activity/activity.tcl
POWER_DIR ?= $(BUILD_DIR)/power
POWER_CORNERS = SS TT FF
POWER_IDLE = $(POWER_DIR)/idle
POWER_LIBS_SS = $(subst _$(LIB_CORNER)_nldm,_SS_nldm,$(CELL_LIBS))
POWER_LIBS_TT = $(subst _$(LIB_CORNER)_nldm,_TT_nldm,$(CELL_LIBS))
POWER_LIBS_FF = $(subst _$(LIB_CORNER)_nldm,_FF_nldm,$(CELL_LIBS))
POWER_REPORTS = $(foreach corner,$(POWER_CORNERS),$(foreach load,workload idle,$(POWER_DIR)/$(load)_$(corner).txt))

.PHONY: power power-idle-activity

power: $(POWER_DIR)/power.rst
	cat $<

power-idle-activity: $(POWER_IDLE)/activity.tcl

# cell models from the typical Liberty of every Vt
$(POWER_IDLE)/cells.v:
	@mkdir -p $(@D)/liberty
	for lib in $(POWER_LIBS_TT); do \
	  name=$(@D)/liberty/$$(basename $$lib .gz); \
	  if [[ $$lib == *.gz ]]; then zcat $$lib > $$name; else cp $$lib $$name; fi; \
	done
	yosys -q -l $(@D)/cells.log -p "$(foreach lib,$(POWER_LIBS_TT),read_liberty -ignore_miss_func $(@D)/liberty/$(notdir $(lib:.gz=));) \
	  write_verilog -noattr $@.partial"
	mv $@.partial $@

# Idle bench on the final netlist: reset, the workload's first frame configured and committed, then no slice data.
# The C++ is built without optimisation, because the compile takes far longer than the run. Only the netlist's own
# nets are traced: tracing inside the cells as well had not finished converting after 12 minutes.
$(POWER_IDLE)/obj/idle: $(POWER_NETLIST) $(POWER_IDLE)/cells.v scripts/power_idle_tb.sv scripts/power_clock_gate.v
	rm -rf $(@D)
	verilator --binary --timing --trace-saif --trace-depth 2 -Wno-fatal -Wno-lint -Wno-style -j 2 --Mdir $(@D) --top-module power_idle_tb \
	  -o idle -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" scripts/power_idle_tb.sv $(POWER_NETLIST) \
	  $(POWER_IDLE)/cells.v scripts/power_clock_gate.v tb/models/*.sv > $(POWER_IDLE)/build.log 2>&1

$(POWER_IDLE)/idle.saif: $(POWER_IDLE)/obj/idle scripts/saif_window.py
	$(POWER_IDLE)/obj/idle +period_ns=0.943 +activity=$(POWER_IDLE)/idle_raw.saif | tee $(POWER_IDLE)/idle.log
	grep -q '^IDLE PASS' $(POWER_IDLE)/idle.log
	$(PYTHON) scripts/saif_window.py $(POWER_IDLE)/idle.log $(POWER_IDLE)/idle_raw.saif $@

$(POWER_IDLE)/activity.tcl: $(POWER_IDLE)/idle.saif scripts/saif_activity.py
	$(PYTHON) scripts/saif_activity.py $< power_idle_tb/dut $@

# one session for each corner and activity
$(POWER_DIR)/workload_%.txt: $(POWER_DB) $(VIEWS_DIR)/$(DESIGN_NAME)_%.spef $(POWER_WORKLOAD_ACTIVITY) scripts/power_report.tcl $(FUNC_SDC)
	@mkdir -p $(@D)
	CORNER_LIBS='$(POWER_LIBS_$*)' POWER_DB=$(POWER_DB) POWER_SPEF=$(VIEWS_DIR)/$(DESIGN_NAME)_$*.spef \
	  POWER_ACTIVITY=$(POWER_WORKLOAD_ACTIVITY) POWER_OUTPUT=$@.partial \
	  $(OPENROAD) -threads 1 -log $(POWER_DIR)/workload_$*.log scripts/power_report.tcl
	mv $@.partial $@

$(POWER_DIR)/idle_%.txt: $(POWER_DB) $(VIEWS_DIR)/$(DESIGN_NAME)_%.spef $(POWER_IDLE)/activity.tcl scripts/power_report.tcl $(FUNC_SDC)
	@mkdir -p $(@D)
	CORNER_LIBS='$(POWER_LIBS_$*)' POWER_DB=$(POWER_DB) POWER_SPEF=$(VIEWS_DIR)/$(DESIGN_NAME)_$*.spef \
	  POWER_ACTIVITY=$(POWER_IDLE)/activity.tcl POWER_OUTPUT=$@.partial \
	  $(OPENROAD) -threads 1 -log $(POWER_DIR)/idle_$*.log scripts/power_report.tcl
	mv $@.partial $@

# the table for the integration notes
$(POWER_DIR)/power.rst: $(POWER_REPORTS) scripts/power_table.py signoff/srlr.limits.toml
	$(PYTHON) scripts/power_table.py --database $(abspath $(POWER_DB)) --idle-log $(POWER_IDLE)/idle.log \
	  --netlist $(POWER_NETLIST) --limits signoff/srlr.limits.toml \
	  --libs $(firstword $(POWER_LIBS_SS)) $(firstword $(POWER_LIBS_TT)) $(firstword $(POWER_LIBS_FF)) \
	  --reports $(POWER_REPORTS) > $@.partial
	mv $@.partial $@
