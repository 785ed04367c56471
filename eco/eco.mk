# KIT UPDATE
# The updated kit is derived from the installed one at build time: Liberty without the
# banned cells at each corner, the record of those cells and their replacements, and wire
# values and extraction rules with 10% more capacitance on met1 to met4. The banned cells
# alone also get a Liberty file for each corner, for reading the frozen netlist.
KIT_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
KIT_RULES := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A

.PHONY: kit eco kit-record

kit: $(KIT_DIR)/kit.log

$(KIT_DIR)/kit.log: scripts/derive_kit.py $(KIT_CORNERS:%=$(INSTALLED_LIB_DIR)/sky130_fd_sc_hd__%.lib) \
	    $(PLATFORM_DIR)/setRC.tcl $(KIT_RULES).min.calibre $(KIT_RULES).nom.calibre $(KIT_RULES).max.calibre
	python3 scripts/derive_kit.py --pdk-root $(PDK_ROOT) --platform-dir $(PLATFORM_DIR) \
	    --tech-lef $(TECH_LEF) --cell-lef $(SC_LEF) --corners $(KIT_CORNERS) \
	    --dont-use $(foreach pattern,$(KIT_DONT_USE),'$(pattern)') --out $(KIT_DIR)

# ECO
# The frozen design's final database, in a folder of its own, under the derived kit: banned
# cells swapped and routed, then repair, fill and parasitics. Each step saves its database.
ECO_DIR ?= $(BUILD)/$(DESIGN)_eco
ECO_FROZEN ?= $(BLOCK_DIR)/final.def
# The frozen finish writes its database just before this DEF, and the ECO starts from it.
ECO_START = $(ECO_FROZEN:.def=.odb)
ECO_ENV = BLOCK_DIR=$(ECO_DIR) KIT_DIR=$(KIT_DIR) KIT_LIB_DIR=$(KIT_DIR) \
	LIB_SLOW=$(KIT_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib LIB_FAST=$(KIT_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
ECO_SCRIPTS := flow/eco.tcl flow/$(DESIGN)/eco.tcl
ECO_REPORTS := $(foreach stage,0_frozen 1_swap final,$(foreach mode,func shift,$(ECO_DIR)/reports/$(stage)_$(mode)_summary.txt))

eco: $(ECO_DIR)/final.gds $(ECO_DIR)/reports/eco_changes.txt $(ECO_REPORTS)
	@for report in $(ECO_REPORTS); do \
	    echo "$$(basename $$report _summary.txt): $$(grep -E '^(setup|hold)_(wns|tns)|violations' $$report | tr '\n' ' ')"; \
	done

$(ECO_DIR)/1_swap.odb: $(ECO_FROZEN) $(KIT_DIR)/kit.log $(ECO_SCRIPTS)
	@mkdir -p $(ECO_DIR)
	$(ECO_ENV) ECO_STEP=swap ECO_START=$(ECO_START) $(call RUN_LAYOUT,flow/eco.tcl,$(ECO_DIR)/1_swap.log) > /dev/null || (tail -40 $(ECO_DIR)/1_swap.log; exit 1)
	@grep -E "^(fill and decap|swapped|1_swap:)" $(ECO_DIR)/1_swap.log

$(ECO_DIR)/2_repair.odb: $(ECO_DIR)/1_swap.odb $(ECO_SCRIPTS)
	$(ECO_ENV) ECO_STEP=repair $(call RUN_LAYOUT,flow/eco.tcl,$(ECO_DIR)/2_repair.log) > /dev/null || (tail -40 $(ECO_DIR)/2_repair.log; exit 1)
	@grep -E "^(cells changed by repair|2_repair:)" $(ECO_DIR)/2_repair.log

$(ECO_DIR)/final.def: $(ECO_DIR)/2_repair.odb $(ECO_SCRIPTS)
	$(ECO_ENV) ECO_STEP=finish $(call RUN_LAYOUT,flow/eco.tcl,$(ECO_DIR)/8_finish.log) > /dev/null || (tail -40 $(ECO_DIR)/8_finish.log; exit 1)
	@cat $(ECO_DIR)/reports/8_final_summary.txt

$(ECO_DIR)/reports/eco_changes.txt: $(ECO_DIR)/final.def $(ECO_SCRIPTS)
	$(ECO_ENV) ECO_STEP=count ECO_DB=$(ECO_DIR)/final.odb $(call RUN_LAYOUT,flow/eco.tcl,$(ECO_DIR)/count.log) > /dev/null || (tail -20 $(ECO_DIR)/count.log; exit 1)
	@cat $(ECO_DIR)/reports/eco_changes.txt

# TIMING BEFORE AND AFTER
# Each mode in a session of its own, with the derived extraction rules. The frozen design
# keeps the kit's Liberty, since the derived one lacks its banned cells.
$(ECO_DIR)/reports/0_frozen_%_summary.txt: $(ECO_FROZEN) $(KIT_DIR)/kit.log $(ECO_SCRIPTS)
	@mkdir -p $(ECO_DIR)
	$(ECO_ENV) KIT_LIB_DIR=$(INSTALLED_LIB_DIR) ECO_STEP=report ECO_STAGE=0_frozen ECO_DB=$(ECO_START) SIGNOFF_MODE=$* \
	    $(call RUN_LAYOUT,flow/eco.tcl,$(ECO_DIR)/report_0_frozen_$*.log) > /dev/null || (tail -20 $(ECO_DIR)/report_0_frozen_$*.log; exit 1)

$(ECO_DIR)/reports/1_swap_%_summary.txt: $(ECO_DIR)/1_swap.odb $(ECO_SCRIPTS)
	$(ECO_ENV) ECO_STEP=report ECO_STAGE=1_swap ECO_DB=$(ECO_DIR)/1_swap.odb SIGNOFF_MODE=$* \
	    $(call RUN_LAYOUT,flow/eco.tcl,$(ECO_DIR)/report_1_swap_$*.log) > /dev/null || (tail -20 $(ECO_DIR)/report_1_swap_$*.log; exit 1)

$(ECO_DIR)/reports/final_%_summary.txt: $(ECO_DIR)/final.def $(ECO_SCRIPTS)
	$(ECO_ENV) ECO_STEP=report ECO_STAGE=final ECO_DB=$(ECO_DIR)/final.odb SIGNOFF_MODE=$* \
	    $(call RUN_LAYOUT,flow/eco.tcl,$(ECO_DIR)/report_final_$*.log) > /dev/null || (tail -20 $(ECO_DIR)/report_final_$*.log; exit 1)

# GDS
$(ECO_DIR)/final.gds: $(ECO_DIR)/final.def flow/merge_gds.py
	klayout -zz -r flow/merge_gds.py -rd def_path=$(ECO_DIR)/final.def -rd gds_path=$@ \
	    -rd tech_file=$(PLATFORM_DIR)/sky130hd.lyt -rd "lef_files=$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)" \
	    -rd "gds_files=$(CELL_GDS) $(SRAM_GDS)" > $(ECO_DIR)/gds.log 2>&1 || (tail -20 $(ECO_DIR)/gds.log; exit 1)
	@tail -1 $(ECO_DIR)/gds.log

# WIRE CAPACITANCE RECORD
# One routed wire of the frozen layout, estimated and extracted with the kit's values and
# with the derived ones, for the ECO record.
kit-record: $(KIT_DIR)/wire_capacitance.log

$(KIT_DIR)/wire_capacitance.log: $(KIT_DIR)/kit.log $(ECO_FROZEN) scripts/wire_capacitance.tcl
	KIT_DIR=$(KIT_DIR) RECORD_DB=$(ECO_START) $(call RUN_LAYOUT,scripts/wire_capacitance.tcl,$@) > /dev/null || (tail -20 $@; exit 1)
	@grep -E "^(net|placement estimate|extraction at)" $@
