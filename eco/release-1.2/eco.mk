# Release 1.2: a functional ECO on release 1.1's final database (flow/eco_source.sh, flow/eco_generic.tcl,
# flow/eco_patch.py, then the release's ECO rounds and final stage on the patched layout)

ECO_BUILD = build/srlr_eco
ECO_SOURCE = $(ECO_BUILD)/source
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_RTL_FILES = $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))
ECO_SYNTH = $(ECO_BUILD)/synth
ECO_PATCH = $(ECO_BUILD)/patch
ECO_ROUNDS_DIR = $(ECO_BUILD)/eco
ECO_FINAL = $(ECO_BUILD)/final
RELEASE_CONTENT = eco/release-1.1.content

.PHONY: eco-source eco-synth eco-patch eco-rounds eco-final release-content

eco-source: $(ECO_SOURCE)/design.json
eco-synth: $(ECO_SYNTH)/synth.v
eco-patch: $(ECO_PATCH)/eco.odb
eco-rounds: $(ECO_ROUNDS_DIR)/eco.odb
eco-final: $(ECO_FINAL)/final.odb $(ECO_FINAL)/final.gds $(ECO_FINAL)/changes.txt $(ECO_FINAL)/eco_cells.png
release-content: $(FINAL)/content_check.txt

# the rebuilt release, compared with release 1.1 by content
$(FINAL)/content_check.txt: $(FINAL)/final.odb flow/release_content.py $(RELEASE_CONTENT)
	$(PYTHON) flow/release_content.py $(RELEASE_CONTENT) $(FINAL)/final.def $(FINAL)/final.v | tee $@.tmp
	mv $@.tmp $@

# patched copy of the RTL and the bench
$(ECO_SOURCE)/inputs.sha: FORCE
	@$(STAMP) $@ $(ECO_PATCHES) $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv model/*.py tests/unit/* tests/unit/*/*) design.json \
	  flow/eco_source.sh

$(ECO_SOURCE)/design.json: $(ECO_SOURCE)/inputs.sha
	bash flow/eco_source.sh $(ECO_SOURCE) $(ECO_PATCHES)

# the patched copy through the release's synthesis, the ECO's own netlist
$(ECO_SYNTH)/inputs.sha: $(ECO_SOURCE)/design.json FORCE
	@$(STAMP) $@ $(ECO_RTL_FILES) flow/synth.tcl flow/cell_counts.py $(call settings,$(SYNTH_SETTINGS))

$(ECO_SYNTH)/synth.v: $(ECO_SYNTH)/inputs.sha
	STAGE_DIR=$(@D) RTL_FILES='$(ECO_RTL_FILES)' yosys -q -l $(@D)/synth.log -c flow/synth.tcl
	$(PYTHON) flow/cell_counts.py $(@D)/synth_stat.json > $(@D)/cell_counts.txt
	cat $(@D)/cell_counts.txt

# both RTLs to generic gates, where the changed registers are found
$(ECO_BUILD)/generic_release/inputs.sha: FORCE
	@$(STAMP) $@ $(RTL_FILES) flow/eco_generic.tcl $(call settings,DESIGN_NAME CELL_LIBS MACRO_LIBS)

$(ECO_BUILD)/generic_release/generic.v: $(ECO_BUILD)/generic_release/inputs.sha
	STAGE_DIR=$(@D) yosys -q -l $(@D)/generic.log -c flow/eco_generic.tcl

$(ECO_BUILD)/generic_patched/inputs.sha: $(ECO_SOURCE)/design.json FORCE
	@$(STAMP) $@ $(ECO_RTL_FILES) flow/eco_generic.tcl $(call settings,DESIGN_NAME CELL_LIBS MACRO_LIBS)

$(ECO_BUILD)/generic_patched/generic.v: $(ECO_BUILD)/generic_patched/inputs.sha
	STAGE_DIR=$(@D) RTL_FILES='$(ECO_RTL_FILES)' yosys -q -l $(@D)/generic.log -c flow/eco_generic.tcl

# the patch on the released database, then incremental routing of the touched nets
$(ECO_PATCH)/inputs.sha: $(FINAL)/content_check.txt $(SYNTH)/synth.v $(ECO_SYNTH)/synth.v \
  $(ECO_BUILD)/generic_release/generic.v $(ECO_BUILD)/generic_patched/generic.v FORCE
	@$(STAMP) $@ $(FINAL)/final.odb $(FINAL)/final.spef $(SYNTH)/synth.v $(ECO_SYNTH)/synth.v $(ECO_BUILD)/generic_release/generic.v \
	  $(ECO_BUILD)/generic_patched/generic.v $(FUNC_SDC) flow/load_corners.tcl flow/eco_patch.py flow/eco_netlist.py \
	  flow/eco_route.tcl $(call settings,$(ECO_SETTINGS) FILL_CELLS)

$(ECO_PATCH)/eco.odb: $(ECO_PATCH)/inputs.sha
	rm -f $(@D)/eco_placed.odb $@
	STAGE_DIR=$(@D) INPUT_DB=$(FINAL)/final.odb RELEASE_SPEF=$(FINAL)/final.spef RELEASE_NETLIST=$(SYNTH)/synth.v ECO_NETLIST=$(ECO_SYNTH)/synth.v \
	  GENERIC_RELEASE=$(ECO_BUILD)/generic_release/generic.v GENERIC_PATCHED=$(ECO_BUILD)/generic_patched/generic.v \
	  $(ODB_PYTHON) flow/eco_patch.py 2>&1 | tee $(@D)/patch.log
	STAGE_DIR=$(@D) INPUT_DB=$(@D)/eco_placed.odb ECO_TOUCHED=$$(cat $(@D)/touched.txt) \
	  $(OPENROAD) -log $(@D)/route.log flow/eco_route.tcl

# The release's repair rounds on the patched layout, with small margins: release 1.1 closed at +1.3 ps setup and
# +4.9 ps hold, and its own margins (5 ps, 15 ps in later rounds, 10% on slew and load) would have every round
# repair endpoints all over the block that the patch never touched.
ECO_PATCH_MARGINS = ECO_SETUP_MARGIN=2 ECO_LATER_SETUP_MARGIN=2 ECO_HOLD_MARGIN=2 ECO_SLEW_MARGIN=0 ECO_CAP_MARGIN=0

$(ECO_ROUNDS_DIR)/inputs.sha: $(ECO_PATCH)/eco.odb FORCE
	@$(STAMP) $@ $(ECO_PATCH)/eco.odb $(ECO_PATCH)/verdict.txt $(FUNC_SDC) flow/load_corners.tcl flow/eco_rounds.sh \
	  flow/eco_patch_rounds.sh flow/eco_extract.tcl flow/eco.tcl flow/eco_route.tcl $(call settings,$(ECO_SETTINGS)) \
	  $(ECO_PATCH_MARGINS)

$(ECO_ROUNDS_DIR)/eco.odb: $(ECO_ROUNDS_DIR)/inputs.sha
	STAGE_DIR=$(@D) PATCH_DIR=$(ECO_PATCH) OPENROAD='$(OPENROAD)' $(ECO_PATCH_MARGINS) \
	  bash flow/eco_patch_rounds.sh 2>&1 | tee $(@D)/eco_rounds.log
	$(PYTHON) scripts/drc_summary.py $(@D)/eco_drc.rpt | tee $(@D)/drc_summary.txt

# fill, final database, parasitics and the GDS, as the release's final stage
$(ECO_FINAL)/inputs.sha: $(ECO_ROUNDS_DIR)/eco.odb FORCE
	@$(STAMP) $@ $(ECO_ROUNDS_DIR)/eco.odb $(FUNC_SDC) flow/load_corners.tcl flow/final.tcl flow/picture.py \
	  $(call settings,$(FINAL_SETTINGS))

$(ECO_FINAL)/final.odb: $(ECO_FINAL)/inputs.sha
	STAGE_DIR=$(@D) INPUT_DB=$(ECO_ROUNDS_DIR)/eco.odb QT_QPA_PLATFORM=offscreen $(OPENROAD) -log $(@D)/final.log flow/final.tcl
	$(ODB_PYTHON) flow/picture.py $@ $(@D)/layout.png

$(ECO_FINAL)/klayout.lyt: $(ECO_FINAL)/final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $@ \
	  --lef-files $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) --reference-dir $(@D)

$(ECO_FINAL)/final.gds: $(ECO_FINAL)/final.odb $(ECO_FINAL)/klayout.lyt
	klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(@D)/final.def -rd in_files="$(GDS_FILES)" -rd seal_file="" \
	  -rd out_file=$@ -rd tech_file=$(@D)/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py \
	  2>&1 | tee $(@D)/gds.log
	! grep -q '^\[ERROR\]' $(@D)/gds.log
	klayout -zz -rd gds=$@ -rd layers=$(PLATFORM_DIR)/KLayout/asap7.lyp -rd output=$(@D)/gds.png -r flow/layout_picture.py

# what the ECO changed against the release: cells added, removed, resized and moved, nets rerouted
$(ECO_FINAL)/changes.txt: $(ECO_FINAL)/final.odb flow/eco_compare.py
	$(PYTHON) flow/eco_compare.py $(FINAL)/final.def $(ECO_FINAL)/final.def $(ECO_PATCH)/patch.json | tee $@.tmp
	mv $@.tmp $@

# where the patch sits on the layout
$(ECO_FINAL)/eco_cells.png: $(ECO_FINAL)/final.odb $(ECO_PATCH)/patch.json flow/eco_picture.py
	$(ODB_PYTHON) flow/eco_picture.py $(ECO_FINAL)/final.odb $(ECO_PATCH)/patch.json $@
