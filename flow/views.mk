# Hand-off views of the hard macro, built from the final database

FINAL_DB ?= build/srlr/final/final.odb
VIEWS_DIR ?= build/srlr/views
VIEWS_WORK = $(VIEWS_DIR)/work
VIEWS_SCRIPTS = flow/views
VIEWS_RCX_RULES ?= $(PLATFORM_DIR)/rcx_patterns.rules
VIEWS_MODES = func shift

# Liberty for each corner, the flow's cell libraries with the corner swapped; the memories have one view only
VIEWS_LIBS_ss = $(subst _$(LIB_CORNER)_nldm,_SS_nldm,$(CELL_LIBS))
VIEWS_LIBS_ff = $(subst _$(LIB_CORNER)_nldm,_FF_nldm,$(CELL_LIBS))

# Set to 1 only on a placed database while developing: the Liberty and SDC views are then written without wire
# parasitics, and the SPEF still fails.
VIEWS_UNROUTED ?= 0
VIEWS_SPEF_INPUT = $(if $(filter 1,$(VIEWS_UNROUTED)),,$(VIEWS_DIR)/$(DESIGN_NAME).spef)

VIEWS_LEF = $(VIEWS_DIR)/$(DESIGN_NAME).lef
VIEWS_LIBERTY = $(VIEWS_DIR)/$(DESIGN_NAME)_ss.lib $(VIEWS_DIR)/$(DESIGN_NAME)_ff.lib
VIEWS_NETLIST = $(VIEWS_DIR)/$(DESIGN_NAME).v $(VIEWS_DIR)/$(DESIGN_NAME)_pwr.v
VIEWS_SPEF = $(VIEWS_DIR)/$(DESIGN_NAME).spef
VIEWS_SDC = $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/$(DESIGN_NAME)_$(mode).sdc)
VIEWS_SIZES = @for view in $^; do printf '%12d bytes  %s\n' "$$(stat -c %s $$view)" "$$view"; done

.PHONY: views views-lef views-lib-ss views-lib-ff views-netlist views-spef views-sdc views-test-lef

views: $(VIEWS_LEF) $(VIEWS_LIBERTY) $(VIEWS_NETLIST) $(VIEWS_SPEF) $(VIEWS_SDC)
	$(VIEWS_SIZES)

views-lef: $(VIEWS_LEF)
	$(VIEWS_SIZES)

views-lib-ss: $(VIEWS_DIR)/$(DESIGN_NAME)_ss.lib
	$(VIEWS_SIZES)

views-lib-ff: $(VIEWS_DIR)/$(DESIGN_NAME)_ff.lib
	$(VIEWS_SIZES)

views-netlist: $(VIEWS_NETLIST)
	$(VIEWS_SIZES)

views-spef: $(VIEWS_SPEF)
	$(VIEWS_SIZES)

views-sdc: $(VIEWS_SDC)
	$(VIEWS_SIZES)

# abstract LEF, clipped to the L and checked
$(VIEWS_LEF): $(FINAL_DB) $(VIEWS_SCRIPTS)/abstract.tcl $(VIEWS_SCRIPTS)/clip_notch.py $(VIEWS_SCRIPTS)/check_lef_notch.py
	@mkdir -p $(VIEWS_WORK)
	FINAL_DB=$(FINAL_DB) VIEWS_OUTPUT=$(VIEWS_WORK)/abstract_full.lef \
	  $(OPENROAD) -log $(VIEWS_WORK)/abstract.log $(VIEWS_SCRIPTS)/abstract.tcl
	$(PYTHON) $(VIEWS_SCRIPTS)/clip_notch.py $(VIEWS_WORK)/abstract_full.lef $@.partial
	$(PYTHON) $(VIEWS_SCRIPTS)/check_lef_notch.py $@.partial
	mv $@.partial $@

# The notch check must fail on the unclipped abstract, and on an M9 obstruction that reaches one DBU into the notch.
views-test-lef: $(VIEWS_LEF)
	! $(PYTHON) $(VIEWS_SCRIPTS)/check_lef_notch.py $(VIEWS_WORK)/abstract_full.lef
	awk '/^  SIZE/ { width = $$2; height = $$4 } /^  OBS/ { obstruction = 1 } \
	  obstruction && /^  END$$/ { printf "    LAYER M9 ;\n     RECT  %.3f %.3f %.3f %.3f ;\n", \
	    width / 2 - 1, height / 2 - 1, width / 2 + 0.001, height / 2 + 0.001 } { print }' $< > $(VIEWS_WORK)/notch_corner.lef
	! $(PYTHON) $(VIEWS_SCRIPTS)/check_lef_notch.py $(VIEWS_WORK)/notch_corner.lef
	@echo "the notch check failed on both broken abstracts"

# parasitics of the routed database, which the Liberty and SDC views read too
$(VIEWS_SPEF): $(FINAL_DB) $(VIEWS_SCRIPTS)/spef.tcl
	@mkdir -p $(VIEWS_WORK)
	FINAL_DB=$(FINAL_DB) VIEWS_RCX_RULES=$(VIEWS_RCX_RULES) VIEWS_OUTPUT=$@.partial \
	  $(OPENROAD) -log $(VIEWS_WORK)/spef.log $(VIEWS_SCRIPTS)/spef.tcl
	mv $@.partial $@

# Liberty timing models, one session a corner with only that corner's cell libraries
$(VIEWS_DIR)/$(DESIGN_NAME)_%.lib: $(FINAL_DB) $(VIEWS_SPEF_INPUT) $(FUNC_SDC) $(VIEWS_SCRIPTS)/liberty.tcl $(FLOW_DIR)/load.tcl
	@mkdir -p $(VIEWS_WORK)
	CELL_LIBS='$(VIEWS_LIBS_$*)' INPUT_DB=$(FINAL_DB) VIEWS_SPEF_INPUT=$(VIEWS_SPEF_INPUT) VIEWS_LIBRARY=$(DESIGN_NAME)_$* \
	  VIEWS_OUTPUT=$@.partial $(OPENROAD) -log $(VIEWS_WORK)/liberty_$*.log $(VIEWS_SCRIPTS)/liberty.tcl
	mv $@.partial $@

# gate netlists
$(VIEWS_NETLIST) &: $(FINAL_DB) $(VIEWS_SCRIPTS)/netlist.tcl
	@mkdir -p $(VIEWS_WORK)
	FINAL_DB=$(FINAL_DB) VIEWS_OUTPUT=$(VIEWS_DIR)/$(DESIGN_NAME).v.partial VIEWS_POWER_OUTPUT=$(VIEWS_DIR)/$(DESIGN_NAME)_pwr.v.partial \
	  $(OPENROAD) -log $(VIEWS_WORK)/netlist.log $(VIEWS_SCRIPTS)/netlist.tcl
	mv $(VIEWS_DIR)/$(DESIGN_NAME).v.partial $(VIEWS_DIR)/$(DESIGN_NAME).v
	mv $(VIEWS_DIR)/$(DESIGN_NAME)_pwr.v.partial $(VIEWS_DIR)/$(DESIGN_NAME)_pwr.v

# one SDC a mode, at the slow corner, with the tree's reference pins written out
$(VIEWS_DIR)/$(DESIGN_NAME)_%.sdc: $(FINAL_DB) $(VIEWS_SPEF_INPUT) constraints/%.sdc $(VIEWS_SCRIPTS)/sdc.tcl $(FLOW_DIR)/load.tcl
	@mkdir -p $(VIEWS_WORK)
	INPUT_DB=$(FINAL_DB) VIEWS_SPEF_INPUT=$(VIEWS_SPEF_INPUT) VIEWS_MODE_SDC=constraints/$*.sdc VIEWS_OUTPUT=$@.partial \
	  $(OPENROAD) -log $(VIEWS_WORK)/sdc_$*.log $(VIEWS_SCRIPTS)/sdc.tcl
	mv $@.partial $@
