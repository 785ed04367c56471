DESIGN := vanderhoof_txm
BUILD := build
BLOCK_DIR := $(BUILD)/$(DESIGN)
THREADS ?= 8

# DESIGN
# The eight-carrier block keeps the root design file. The six-carrier derivative,
# vanderhoof_txm6, has its own design file with the preprocessor defines of its RTL.
ifeq ($(DESIGN),vanderhoof_txm)
DESIGN_FILE := design.json
DESIGN_PARAMETERS ?= NUM_CARRIERS 8
else
DESIGN_FILE := designs/$(DESIGN).json
DESIGN_PARAMETERS :=
endif
DESIGN_PARAMETER_WORDS = $(shell echo $(DESIGN_PARAMETERS) | awk '{for (i = 1; i < NF; i += 2) printf "%s=%s ", $$i, $$(i + 1)}')
RTL_FILES := $(shell tclsh flow/design_files.tcl $(DESIGN_FILE) rtl)
DESIGN_DEFINES := $(shell tclsh flow/design_files.tcl $(DESIGN_FILE) defines)
SDC_FILE := $(shell tclsh flow/design_files.tcl $(DESIGN_FILE) sdc)
SIGNOFF_CONFIG := signoff/$(DESIGN).toml

# KIT
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/sky130hd
INSTALLED_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
INSTALLED_RULES_DIR := $(PDK_ROOT)/sky130A/libs.tech/openlane
TECH_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
SC_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
KIT_DONT_USE := sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*
KIT_DIR ?= $(BUILD)/kit

# The eight-carrier block keeps the installed kit. The derivative is built on the updated
# kit from synthesis on: the derived Liberty, wire values and extraction rules of make kit,
# with every banned cell that the kit derivation lists kept out of use.
ifeq ($(DESIGN),vanderhoof_txm)
KIT_LIB_DIR := $(INSTALLED_LIB_DIR)
RULES_DIR := $(INSTALLED_RULES_DIR)
RC_FILE := $(PLATFORM_DIR)/setRC.tcl
DONT_USE_CELLS := $(KIT_DONT_USE)
KIT_DEPENDENCY :=
else
KIT_LIB_DIR := $(KIT_DIR)
RULES_DIR := $(KIT_DIR)
RC_FILE := $(KIT_DIR)/setRC.tcl
BANNED_CELL_NAMES = $(shell awk -F'\t' 'NR > 1 {print $$1}' $(KIT_DIR)/banned_cells.tsv 2> /dev/null)
DONT_USE_CELLS = $(KIT_DONT_USE) $(BANNED_CELL_NAMES)
KIT_DEPENDENCY := $(KIT_DIR)/kit.log
endif
LIB_SLOW := $(KIT_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
LIB_FAST := $(KIT_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib

# SRAM views, copied at run time (flow/macro_views.tcl)
SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
VIEW_DIR := $(BLOCK_DIR)/views
MACRO_LEFS := $(SRAMS:%=$(VIEW_DIR)/%.lef)
MACRO_LIBS := $(SRAMS:%=$(VIEW_DIR)/%.lib)

include tools/tools.mk

comma := ,
space := $(subst ,, )

export DESIGN_TOP := $(DESIGN)
export BLOCK_DIR PLATFORM_DIR PDK_ROOT THREADS DESIGN_PARAMETERS DESIGN_DEFINES RTL_FILES SDC_FILE
export KIT_LIB_DIR LIB_SLOW LIB_FAST TECH_LEF SC_LEF MACRO_LEFS MACRO_LIBS DONT_USE_CELLS RULES_DIR RC_FILE
export SYNTH_DIR := $(BLOCK_DIR)/synth
export NETLIST := $(SYNTH_DIR)/$(DESIGN).v

# The block's clock and ECO files are read only by their own stages.
BLOCK_STAGE_SCRIPTS := flow/$(DESIGN)/clock.tcl flow/$(DESIGN)/eco.tcl flow/$(DESIGN)/eco2.tcl
FLOW_SCRIPTS := $(filter-out $(BLOCK_STAGE_SCRIPTS),$(wildcard flow/lib/*.tcl flow/$(DESIGN)/*.tcl)) $(SDC_FILE)

.PHONY: all ci views synth floorplan place detail_place clock_tree global_route detail_route \
	finish gds handoff equivalence early check-floorplan test-check-floorplan signoff-bench unit \
	bench clean
.DELETE_ON_ERROR:

all: gds

# CONTINUOUS INTEGRATION
# The flow through placement, its netlist against the RTL, the floorplan and scan check
# with its own test, and the sign-off checks that need no routing. The derivative gets the
# same from its bench checks on, on the level patch's copy of the RTL, with the banned-cell
# check on its synthesized netlist, every case in both simulators and the bank check's bad
# input. The level ECO's unit checks and every eight-carrier and level case run on the same
# copy.
ci: signoff-bench unit detail_place equivalence check-reset-crossings check-floorplan test-check-floorplan early \
	ci-derivative ci-eco2

.PHONY: ci-derivative
ci-derivative: kit
	$(MAKE) DESIGN=vanderhoof_txm6 signoff-bench check-banned-synth test-check-banned-cells detail_place \
	    equivalence check-reset-crossings check-floorplan early bench
	tests/level/run_bad_bank.sh $(BUILD)/checks/level_bank_bad

# VIEWS
views: $(MACRO_LEFS) $(MACRO_LIBS)

$(VIEW_DIR)/%.lef $(VIEW_DIR)/%.lib: flow/macro_views.tcl
	tclsh flow/macro_views.tcl $(VIEW_DIR) $*

# SYNTHESIS
synth: $(NETLIST)

# Register names as Yosys reads them from the RTL, which synthesis gives its flip-flops.
export REGISTER_NAMES := $(SYNTH_DIR)/register_names.txt

$(REGISTER_NAMES): $(RTL_FILES) scripts/register_names.py $(MACRO_LIBS) $(KIT_DEPENDENCY)
	@mkdir -p $(SYNTH_DIR)
	python3 scripts/register_names.py --top $(DESIGN) $(foreach lib,$(LIB_SLOW) $(MACRO_LIBS),--lib $(lib)) \
	    $(foreach parameter,$(DESIGN_PARAMETER_WORDS),--parameter $(parameter)) \
	    $(foreach define,$(DESIGN_DEFINES),--define $(define)) --output $@ $(RTL_FILES)

$(NETLIST): $(RTL_FILES) $(SDC_FILE) tools/synth.tcl $(MACRO_LEFS) $(MACRO_LIBS) $(REGISTER_NAMES) $(KIT_DEPENDENCY)
	@mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_DIR)/stages
	$(RUN_SYNTH) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -40 $(SYNTH_DIR)/synth.log; exit 1)
	@grep -E "^(cells|Note: \[FLOW-040\])" $(SYNTH_DIR)/synth.log

# LAYOUT
# Each stage starts from the database of the one before.
floorplan: $(BLOCK_DIR)/2_floorplan.odb
place: $(BLOCK_DIR)/3_place.odb
detail_place: $(BLOCK_DIR)/4_detail_place.odb
clock_tree: $(BLOCK_DIR)/5_clock_tree.odb
global_route: $(BLOCK_DIR)/6_global_route.odb
detail_route: $(BLOCK_DIR)/7_detail_route.odb
finish: $(BLOCK_DIR)/final.def
gds: $(BLOCK_DIR)/final.gds

$(BLOCK_DIR)/2_floorplan.odb: $(NETLIST) flow/floorplan.tcl $(FLOW_SCRIPTS)
	$(call RUN_LAYOUT,flow/floorplan.tcl,$(BLOCK_DIR)/2_floorplan.log) > /dev/null || (tail -40 $(BLOCK_DIR)/2_floorplan.log; exit 1)
	@grep -E "^(macros|supplies|scan flops|channel)" $(BLOCK_DIR)/2_floorplan.log

$(BLOCK_DIR)/3_place.odb: $(BLOCK_DIR)/2_floorplan.odb flow/place.tcl
	$(call RUN_LAYOUT,flow/place.tcl,$(BLOCK_DIR)/3_place.log) > /dev/null || (tail -40 $(BLOCK_DIR)/3_place.log; exit 1)
	@grep -E "^(scan chain|constraints|macros|supplies)" $(BLOCK_DIR)/3_place.log

$(BLOCK_DIR)/4_detail_place.odb: $(BLOCK_DIR)/3_place.odb flow/detail_place.tcl
	$(call RUN_LAYOUT,flow/detail_place.tcl,$(BLOCK_DIR)/4_detail_place.log) > /dev/null || (tail -40 $(BLOCK_DIR)/4_detail_place.log; exit 1)
	@cat $(BLOCK_DIR)/reports/4_summary.txt

$(BLOCK_DIR)/5_clock_tree.odb: $(BLOCK_DIR)/4_detail_place.odb flow/clock_tree.tcl flow/$(DESIGN)/clock.tcl
	$(call RUN_LAYOUT,flow/clock_tree.tcl,$(BLOCK_DIR)/5_clock_tree.log) > /dev/null || (tail -40 $(BLOCK_DIR)/5_clock_tree.log; exit 1)
	@cat $(BLOCK_DIR)/reports/5_clock_tree_summary.txt

$(BLOCK_DIR)/6_global_route.odb: $(BLOCK_DIR)/5_clock_tree.odb flow/global_route.tcl flow/$(DESIGN)/clock.tcl
	$(call RUN_LAYOUT,flow/global_route.tcl,$(BLOCK_DIR)/6_global_route.log) > /dev/null || (tail -40 $(BLOCK_DIR)/6_global_route.log; exit 1)
	@cat $(BLOCK_DIR)/reports/6_global_route_summary.txt

$(BLOCK_DIR)/7_detail_route.odb: $(BLOCK_DIR)/6_global_route.odb flow/detail_route.tcl
	$(call RUN_LAYOUT,flow/detail_route.tcl,$(BLOCK_DIR)/7_detail_route.log) > /dev/null || (tail -40 $(BLOCK_DIR)/7_detail_route.log; exit 1)
	@grep -E "violations|antenna" $(BLOCK_DIR)/7_detail_route.log | tail -3

$(BLOCK_DIR)/final.def: $(BLOCK_DIR)/7_detail_route.odb flow/finish.tcl
	$(call RUN_LAYOUT,flow/finish.tcl,$(BLOCK_DIR)/8_finish.log) > /dev/null || (tail -40 $(BLOCK_DIR)/8_finish.log; exit 1)
	@cat $(BLOCK_DIR)/reports/8_final_summary.txt

# GDS
# The routed DEF with the cells' and SRAMs' own layout merged in.
CELL_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
SRAM_GDS := $(SRAMS:%=$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/%.gds)

$(BLOCK_DIR)/final.gds: $(BLOCK_DIR)/final.def flow/merge_gds.py
	klayout -zz -r flow/merge_gds.py -rd def_path=$(BLOCK_DIR)/final.def -rd gds_path=$@ \
	    -rd tech_file=$(PLATFORM_DIR)/sky130hd.lyt -rd "lef_files=$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)" \
	    -rd "gds_files=$(CELL_GDS) $(SRAM_GDS)" > $(BLOCK_DIR)/gds.log 2>&1 || (tail -20 $(BLOCK_DIR)/gds.log; exit 1)
	@tail -1 $(BLOCK_DIR)/gds.log

# HAND-OFF VIEWS
# The views of one finished layout, written to its own handoff folder. HANDOFF_BUILD names
# the layout, HANDOFF_LIB_DIR the cell Liberty of its kit, so that an ECO layout on a derived
# kit takes the same rules. Its parasitics come from its own extraction.
HANDOFF_BUILD ?= $(BLOCK_DIR)
HANDOFF_LIB_DIR ?= $(KIT_LIB_DIR)
HANDOFF_CORNERS ?= ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES := func shift
HANDOFF_DIR := $(HANDOFF_BUILD)/handoff
HANDOFF_SESSION = BLOCK_DIR=$(HANDOFF_BUILD) KIT_LIB_DIR=$(HANDOFF_LIB_DIR)
HANDOFF_ABSTRACT := $(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_DIR)/$(DESIGN)_pg.v
HANDOFF_FILES := $(HANDOFF_DIR)/$(DESIGN).gds $(HANDOFF_ABSTRACT) \
	$(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/$(DESIGN)_%.lib) $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/$(DESIGN)_%.spef) \
	$(HANDOFF_MODES:%=$(HANDOFF_DIR)/$(DESIGN)_%.sdc)

# Every view must be there and hold something, and the abstract must carry both supplies
# and close met1 to met4, but not met5, which the chip routes over the block.
handoff: $(HANDOFF_FILES)
	@for file in $(HANDOFF_FILES); do test -s $$file || { echo "$$file is missing or empty"; exit 1; }; done
	@for use in POWER GROUND; do grep -q "USE $$use ;" $(HANDOFF_DIR)/$(DESIGN).lef || { echo "the abstract has no $$use pin"; exit 1; }; done
	@for layer in met1 met2 met3 met4; do \
	    awk -v layer=$$layer '$$1 == "OBS" {inside = 1} inside && $$1 == "LAYER" && $$2 == layer {found = 1} END {exit !found}' \
	        $(HANDOFF_DIR)/$(DESIGN).lef || { echo "the abstract leaves $$layer open"; exit 1; }; \
	done
	@! awk '$$1 == "OBS" {inside = 1} inside && $$1 == "LAYER" && $$2 == "met5" {found = 1} END {exit !found}' \
	    $(HANDOFF_DIR)/$(DESIGN).lef || { echo "the abstract closes met5"; exit 1; }
	@ls -l $(HANDOFF_FILES)

$(HANDOFF_DIR)/$(DESIGN).gds: $(HANDOFF_BUILD)/final.gds
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

# Abstract and netlists come from one session without timing.
$(HANDOFF_ABSTRACT) &: $(HANDOFF_BUILD)/final.def flow/views.tcl
	@mkdir -p $(HANDOFF_DIR)
	$(HANDOFF_SESSION) $(call RUN_LAYOUT,flow/views.tcl,$(HANDOFF_BUILD)/handoff_abstract.log) > /dev/null || (tail -20 $(HANDOFF_BUILD)/handoff_abstract.log; exit 1)

# A timing view for each corner, each written in a session of its own.
$(HANDOFF_DIR)/$(DESIGN)_%.lib: $(HANDOFF_BUILD)/final.def flow/views.tcl $(SDC_FILE)
	@mkdir -p $(HANDOFF_DIR)
	VIEW_CORNER=$* $(HANDOFF_SESSION) $(call RUN_LAYOUT,flow/views.tcl,$(HANDOFF_BUILD)/handoff_$*.log) > /dev/null || (tail -20 $(HANDOFF_BUILD)/handoff_$*.log; exit 1)

$(HANDOFF_DIR)/$(DESIGN)_%.spef: $(HANDOFF_BUILD)/final.def
	@mkdir -p $(HANDOFF_DIR)
	cp $(HANDOFF_BUILD)/final_$*.spef $@

$(HANDOFF_DIR)/$(DESIGN)_%.sdc: $(HANDOFF_BUILD)/final.def flow/write_sdc.tcl $(SDC_FILE)
	@mkdir -p $(HANDOFF_DIR)
	SIGNOFF_MODE=$* $(HANDOFF_SESSION) $(call RUN_LAYOUT,flow/write_sdc.tcl,$(HANDOFF_BUILD)/handoff_$*.log) > /dev/null || (tail -20 $(HANDOFF_BUILD)/handoff_$*.log; exit 1)

# TIMING VIEW CHECK
# The hand-off timing views of one layout against its own flat timing at each corner, in
# func and in shift.
# VIEW_CHECK_BUILD names the layout, VIEW_CHECK_TOP its top and VIEW_CHECK_LIB_DIR the cell
# Liberty of its kit, as for make handoff.
VIEW_CHECK_BUILD ?= $(HANDOFF_BUILD)
VIEW_CHECK_TOP ?= $(DESIGN)
VIEW_CHECK_LIB_DIR ?= $(HANDOFF_LIB_DIR)
VIEW_CHECK_DIR ?= $(BUILD)/checks/$(notdir $(VIEW_CHECK_BUILD))/timing_views

.PHONY: check-timing-views test-check-timing-views
check-timing-views:
	BLOCK_DIR=$(VIEW_CHECK_BUILD) DESIGN_TOP=$(VIEW_CHECK_TOP) KIT_LIB_DIR=$(VIEW_CHECK_LIB_DIR) \
	    CHECK_DIR=$(VIEW_CHECK_DIR) sta -no_splash -exit scripts/check_timing_views.tcl

test-check-timing-views:
	tests/views/run_bad_view.sh $(VIEW_CHECK_BUILD) $(VIEW_CHECK_TOP) $(VIEW_CHECK_LIB_DIR) $(VIEW_CHECK_DIR)_bad

# The largest change of arrival, setup and hold at each corner between a previous release's
# timing views, in VIEW_CHANGES_OLD, and these, as a table for the integration notes. Tables
# whose index points moved are read at the old points. An arc in one view only fails.
# VIEW_CHANGES_SKIP leaves out pins by pattern, such as scan_*.
VIEW_CHANGES_NEW ?= $(HANDOFF_DIR)

.PHONY: view-changes test-view-changes
view-changes:
	@test -n "$(VIEW_CHANGES_OLD)" || { echo "VIEW_CHANGES_OLD must name the previous release's hand-off folder"; exit 1; }
	python3 scripts/compare_views.py $(VIEW_CHANGES_OLD) $(VIEW_CHANGES_NEW) $(DESIGN) $(HANDOFF_CORNERS) \
	    $(foreach pattern,$(VIEW_CHANGES_SKIP),--skip '$(pattern)')

test-view-changes:
	tests/views/run_view_changes_bad.sh $(HANDOFF_BUILD) $(DESIGN) $(BUILD)/checks/$(notdir $(HANDOFF_BUILD))/view_changes_bad

# TIMING AGAINST SIGN-OFF
# The flow's timing of a finished layout on its own extraction, at every corner in func and
# shift, beside sign-off's figures, without rebuilding the layout. CORRELATION_BUILD names
# the layout and CORRELATION_LIB_DIR the cell Liberty of its kit. Every block extracts as
# sign-off does, so a difference of more than 50 ps fails.
CORRELATION_BUILD ?= $(BLOCK_DIR)
CORRELATION_LIB_DIR ?= $(KIT_LIB_DIR)
CORRELATION_STRICT ?= 1
CORRELATION = BLOCK_DIR=$(1) KIT_LIB_DIR=$(2) CORRELATION_STRICT=$(3) sta -no_splash -exit scripts/timing_correlation.tcl

.PHONY: timing-correlation timing-correlation-released test-timing-correlation
timing-correlation:
	$(call CORRELATION,$(CORRELATION_BUILD),$(CORRELATION_LIB_DIR),$(CORRELATION_STRICT))

timing-correlation-released:
	$(call CORRELATION,$(BLOCK_DIR),$(KIT_LIB_DIR),1)
	$(call CORRELATION,$(ECO_DIR),$(KIT_DIR),1)
	$(call CORRELATION,$(ECO2_DIR),$(KIT_DIR),1)

# The table must fail where sign-off's report is missing, and the strict compare must fail
# a layout whose ss parasitics are those of the ff corner.
CORRELATION_BAD := $(BUILD)/checks/timing_correlation_bad
test-timing-correlation:
	@rm -rf $(CORRELATION_BAD) && mkdir -p $(CORRELATION_BAD)/layout
	@if SIGNOFF_DIR=$(CORRELATION_BAD) CORRELATION_REPORT=$(CORRELATION_BAD)/no_report.txt \
	    $(call CORRELATION,$(CORRELATION_BUILD),$(CORRELATION_LIB_DIR),0) > $(CORRELATION_BAD)/no_report.log 2>&1; then \
	    echo "timing_correlation passed a layout without sign-off's report"; exit 1; \
	else \
	    echo "timing_correlation refused a layout without sign-off's report:"; grep "^missing" $(CORRELATION_BAD)/no_report.log; \
	fi
	@ln -s $(abspath $(CORRELATION_BUILD))/final.v $(abspath $(CORRELATION_BUILD))/views $(CORRELATION_BAD)/layout/
	@for corner in tt_025C_1v80 ff_n40C_1v95; do \
	    ln -s $(abspath $(CORRELATION_BUILD))/final_$$corner.spef $(CORRELATION_BAD)/layout/; \
	done
	@ln -s $(abspath $(CORRELATION_BUILD))/final_ff_n40C_1v95.spef $(CORRELATION_BAD)/layout/final_ss_100C_1v60.spef
	@if SIGNOFF_DIR=$(BUILD)/signoff/$(notdir $(CORRELATION_BUILD)) CORRELATION_REPORT=$(CORRELATION_BAD)/wrong_spef.txt \
	    $(call CORRELATION,$(CORRELATION_BAD)/layout,$(CORRELATION_LIB_DIR),1) > $(CORRELATION_BAD)/wrong_spef.log 2>&1; then \
	    echo "the strict compare passed a layout with the ff parasitics at ss"; exit 1; \
	else \
	    echo "the strict compare refused a layout with the ff parasitics at ss:"; grep "^FAIL" $(CORRELATION_BAD)/wrong_spef.log; \
	fi

# INTEGRATION TABLES
# The pin and macro tables of the integration notes, read from a DEF of the layout. The
# derivative's tables carry its name in front, beside the eight-carrier block's.
DOC_TABLE_DEF ?= $(HANDOFF_BUILD)/final.def
DOC_PREFIX := $(if $(filter vanderhoof_txm,$(DESIGN)),,$(DESIGN)_)

.PHONY: doc-tables
doc-tables: $(DOC_TABLE_DEF) scripts/pin_table.py $(MACRO_LEFS)
	@mkdir -p doc/generated
	python3 scripts/pin_table.py $(DOC_TABLE_DEF) --lef $(MACRO_LEFS) \
	    --pins doc/generated/$(DOC_PREFIX)pin_table.rst --macros doc/generated/$(DOC_PREFIX)macro_table.rst

# The clock loads of each unit gate by stretch of the strip, from the placed database
# before the tree, for the plan's clock structure.
.PHONY: clock-loads
clock-loads: $(BLOCK_DIR)/4_detail_place.odb scripts/clock_loads.tcl
	@mkdir -p doc/generated
	CLOCK_LOADS_DB=$(BLOCK_DIR)/4_detail_place.odb CLOCK_LOADS_TABLE=doc/generated/$(DOC_PREFIX)clock_loads.rst \
	    $(call RUN_LAYOUT,scripts/clock_loads.tcl,$(BLOCK_DIR)/clock_loads.log) > /dev/null
	@tail -1 $(BLOCK_DIR)/clock_loads.log

# LEVEL STAGE AT PLACEMENT
# The worst path into each register of the filter's level stage, from the placed database,
# for a layout that reads the level.
.PHONY: level-paths
level-paths: $(BLOCK_DIR)/4_detail_place.odb scripts/level_paths.tcl
	LEVEL_PATHS_DB=$(BLOCK_DIR)/4_detail_place.odb LEVEL_PATHS_REPORT=$(BLOCK_DIR)/reports/4_level_paths.rpt \
	    $(call RUN_LAYOUT,scripts/level_paths.tcl,$(BLOCK_DIR)/level_paths.log) > /dev/null \
	    || (tail -20 $(BLOCK_DIR)/level_paths.log; exit 1)
	@head -8 $(BLOCK_DIR)/reports/4_level_paths.rpt

# CONGESTION BY STRETCH
# Global route congestion markers counted by stretch of the south row.
CONGESTION_ARGS = --setup flow/$(DESIGN)/setup.tcl $(MACRO_LEFS:%=--lef %)

.PHONY: congestion-by-stretch test-congestion-by-stretch
congestion-by-stretch: $(BLOCK_DIR)/reports/6_congestion.rpt $(BLOCK_DIR)/final.def scripts/congestion_by_stretch.py
	python3 scripts/congestion_by_stretch.py $(CONGESTION_ARGS) \
	    --layout $(DESIGN) $(BLOCK_DIR)/reports/6_congestion.rpt $(BLOCK_DIR)/final.def

test-congestion-by-stretch: $(BLOCK_DIR)/final.def scripts/congestion_by_stretch.py
	@mkdir -p $(BUILD)/checks
	@if python3 scripts/congestion_by_stretch.py $(CONGESTION_ARGS) --layout bad tests/cases/bad_congestion.rpt \
	    $(BLOCK_DIR)/final.def > $(BUILD)/checks/bad_congestion.log 2>&1; then \
	    echo "congestion_by_stretch passed a garbled report"; exit 1; \
	elif grep "FAIL tests/cases/bad_congestion.rpt:" $(BUILD)/checks/bad_congestion.log; then \
	    echo "congestion_by_stretch refused the garbled report"; \
	else \
	    echo "congestion_by_stretch failed for another reason:"; cat $(BUILD)/checks/bad_congestion.log; exit 1; \
	fi

# EQUIVALENCE
# The placed netlist against the RTL, with the scan enable held low.
EQUIV_DIR := $(BLOCK_DIR)/equivalence

equivalence: $(BLOCK_DIR)/4_detail_place.odb
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(call RUN_REFERENCE,$(EQUIV_DIR)/in/reference.v) > $(EQUIV_DIR)/reference.log 2>&1 || (tail -20 $(EQUIV_DIR)/reference.log; exit 1)
	tclsh flow/strip_ports.tcl $(BLOCK_DIR)/4_detail_place.v $(EQUIV_DIR)/in/netlist.v scan_out
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	cp $(LIB_SLOW) $(MACRO_LIBS) $(EQUIV_DIR)/in/
	sed -e 's|@TOP@|$(DESIGN)|' -e 's|@THREADS@|$(THREADS)|' -e "s|@GOLDEN_X@|$$($(call EQUIV_GOLDEN_X,$(EQUIV_DIR)/in/reference.v.findings))|" \
	    -e "s|@LIBS@|$(subst $(space),$(comma) ,$(foreach lib,$(LIB_SLOW) $(MACRO_LIBS),'in/$(notdir $(lib))'))|" \
	    $(EQUIV_JOB_TEMPLATE) > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(RUN_EQUIV)

# SIGN-OFF SETTINGS
# The derivative's configuration names its build folder as a variable, so that a build
# outside build/ can be judged. It runs its bench checks alone in CI.
ifeq ($(DESIGN),vanderhoof_txm)
SIGNOFF_VARS :=
SIGNOFF_BENCH_CHECKS := lock,design,bench,coverage,mutants
FUNCTION_OUT := $(BUILD)/signoff/function
EARLY_OUT := $(BUILD)/signoff/early
else
SIGNOFF_VARS := -D build=$(BUILD)
SIGNOFF_BENCH_CHECKS := lock,design,bench
FUNCTION_OUT := $(BUILD)/signoff/$(DESIGN)_function
EARLY_OUT := $(BUILD)/signoff/$(DESIGN)_early
endif

# SIGN-OFF CHECKS BEFORE ROUTING
early: $(BLOCK_DIR)/4_detail_place.odb
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_VARS) --early $(BLOCK_DIR)/placed.def --out $(EARLY_OUT)

# ECO AND ITS CHECK
include eco/eco.mk
include eco/check.mk
include eco/eco2.mk

# BANNED CELLS
# The derivative's netlists must hold none of the cells that the kit update bans, and the
# check must refuse a netlist that holds one.
BANNED_CELL_TABLE := $(KIT_DIR)/banned_cells.tsv

.PHONY: check-banned-synth check-banned-cells test-check-banned-cells

check-banned-synth: $(NETLIST)
	python3 scripts/check_banned_cells.py --banned $(BANNED_CELL_TABLE) $(NETLIST)

check-banned-cells: $(NETLIST) $(BLOCK_DIR)/final.def
	python3 scripts/check_banned_cells.py --banned $(BANNED_CELL_TABLE) $(NETLIST) $(BLOCK_DIR)/final.v

test-check-banned-cells: $(KIT_DIR)/kit.log
	@mkdir -p $(BUILD)/checks
	@if python3 scripts/check_banned_cells.py --banned $(BANNED_CELL_TABLE) tests/cases/banned_cell.v \
	    > $(BUILD)/checks/banned_cell.log 2>&1; then \
	    echo "check_banned_cells passed a netlist that holds a buf_1"; exit 1; \
	elif ! grep -q "^FAIL .*u_banned (sky130_fd_sc_hd__buf_1)" $(BUILD)/checks/banned_cell.log; then \
	    cat $(BUILD)/checks/banned_cell.log; echo "check_banned_cells refused the netlist without naming its buf_1"; exit 1; \
	else \
	    echo "check_banned_cells refused the netlist that holds a buf_1:"; cat $(BUILD)/checks/banned_cell.log; \
	fi

# RESET CROSSINGS
# No reset or flush that asserts without a clock edge may reach a flop's data or enable through
# logic, but at the core domain's flush register, and the check must refuse a netlist where
# a reset synchronizer feeds a data input.
.PHONY: check-reset-crossings
check-reset-crossings: $(NETLIST)
	python3 scripts/check_reset_crossings.py --allow '*core_flush$$_*' $(NETLIST)
	@mkdir -p $(BUILD)/checks
	@if python3 scripts/check_reset_crossings.py tests/cases/reset_crossing_bad.v > $(BUILD)/checks/reset_crossing_bad.log 2>&1; then \
	    echo "check_reset_crossings passed a netlist where a reset synchronizer feeds a data input"; exit 1; \
	elif grep -q "^FAIL   u_reset_sync.second_stage reaches u_taken pin D" $(BUILD)/checks/reset_crossing_bad.log; then \
	    echo "check_reset_crossings refused the bad netlist:"; grep "^FAIL   " $(BUILD)/checks/reset_crossing_bad.log; \
	else \
	    cat $(BUILD)/checks/reset_crossing_bad.log; echo "check_reset_crossings failed the bad netlist for another reason"; exit 1; \
	fi

# FEED POINTS
# Sign-off feeds each supply where the chip's met5 straps cross the block's met4 straps.
# The points are written from the routed DEF into signoff/DESIGN_power.toml, which is
# committed, and compared with it before a sign-off run of the derivative.
POWER_SOURCES := signoff/$(DESIGN)_power.toml

.PHONY: power-sources check-power-sources

power-sources: $(BLOCK_DIR)/final.def scripts/power_sources.py
	python3 scripts/power_sources.py --def $(BLOCK_DIR)/final.def --output $(POWER_SOURCES)

check-power-sources: $(BLOCK_DIR)/final.def scripts/power_sources.py
	@mkdir -p $(BUILD)/checks/$(DESIGN)
	python3 scripts/power_sources.py --def $(BLOCK_DIR)/final.def --output $(BUILD)/checks/$(DESIGN)/power.toml
	@cmp $(BUILD)/checks/$(DESIGN)/power.toml $(POWER_SOURCES) || { echo "$(POWER_SOURCES) is not that of this layout: make power-sources"; exit 1; }

# SIGN-OFF
# The four designs, each rebuilt from this checkout: the frozen eight-carrier layout, its
# ECO under the derived kit, the level ECO on that ECO's database and the six-carrier
# derivative. Each gets the whole sign-off with its figures recorded, its hand-off views and
# the project's own checks on its netlist. Layouts may be built while another design is being
# signed off (make -j 3 signoff), but the sign-off runs go one after the other. make release
# runs all four with the release bars instead of the record.
SIGNOFF_FLAGS ?= --record
SIGNOFF_RUN = signoff run signoff/$(1).toml $(SIGNOFF_VARS) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(1)
SRAM_GDS_ARGS = $(foreach sram,$(SRAMS),--gds $(sram)=$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(sram).gds --lef $(sram)=$(VIEW_DIR)/$(sram).lef)

# The project's own checks on one finished layout: $(1) its folder, $(2) its cell Liberty,
# $(3) the router's last violation report.
define OWN_CHECKS
	tools/check_scan_shift.sh $(1)/final.v $(BUILD)/checks/$(notdir $(1))/scan_shift
	tools/check_reset_x.sh --netlist $(1)/final.v --build $(BUILD)/checks/$(notdir $(1))/reset_x
	tests/scan/run_bad_chain.sh $(1)/final.v
	BLOCK_DIR=$(1) KIT_LIB_DIR=$(2) sta -no_splash -exit scripts/check_clock_arrival.tcl
	tests/clock/run_bad_arrival.sh $(1) $(BUILD)/checks/$(notdir $(1))/clock_arrival_bad
	python3 scripts/check_ring_joins.py --def $(1)/final.def --report $(3) $(SRAM_GDS_ARGS)
endef

.PHONY: signoff signoff-frozen signoff-eco signoff-eco2 signoff-derivative derivative-gds signoff-block release \
	check-ring-joins-bad

signoff: signoff-frozen signoff-eco signoff-eco2 signoff-derivative

signoff-frozen: $(BLOCK_DIR)/final.gds released-abstract check-pin-tables
	$(call SIGNOFF_RUN,$(DESIGN))
	$(MAKE) handoff
	$(MAKE) check-timing-views test-check-timing-views
	$(MAKE) timing-correlation
	$(call OWN_CHECKS,$(BLOCK_DIR),$(KIT_LIB_DIR),$(BLOCK_DIR)/reports/7_route_drc.rpt)
	$(MAKE) check-ring-joins-bad
	tests/reset/run_bad_reset.sh
	tests/unit/run_butterfly_latency.sh

signoff-eco: eco kit-record | signoff-frozen
	$(call SIGNOFF_RUN,$(DESIGN)_eco)
	$(MAKE) handoff HANDOFF_BUILD=$(ECO_DIR) HANDOFF_LIB_DIR=$(KIT_DIR)
	$(MAKE) check-eco test-check-eco
	ln -sfn ../$(DESIGN)/views $(ECO_DIR)/views
	$(MAKE) check-timing-views test-check-timing-views VIEW_CHECK_BUILD=$(ECO_DIR) VIEW_CHECK_LIB_DIR=$(KIT_DIR)
	$(MAKE) timing-correlation CORRELATION_BUILD=$(ECO_DIR) CORRELATION_LIB_DIR=$(KIT_DIR)
	$(call OWN_CHECKS,$(ECO_DIR),$(KIT_DIR),$(ECO_DIR)/reports/1_swap_route_drc.rpt)

# The kit is derived once here, for the ECO and the derivative alike.
derivative-gds: kit
	$(MAKE) DESIGN=vanderhoof_txm6 gds

# The level ECO on the kit ECO's routed database: its sign-off, hand-off views with its abstract
# against the kit ECO's, the ECO check against the kit ECO's layout, the banned-cell check
# on its netlists, equivalence with the patched RTL, every case on its final netlist and the
# own checks.
signoff-eco2: eco2 eco2-unit | signoff-eco
	$(call SIGNOFF_RUN,$(ECO2))
	$(MAKE) handoff HANDOFF_BUILD=$(ECO2_DIR) HANDOFF_LIB_DIR=$(KIT_DIR)
	python3 scripts/compare_abstract.py $(ECO_DIR)/handoff/$(DESIGN).lef $(ECO2_DIR)/handoff/$(DESIGN).lef
	tests/released/run_bad_abstract.sh $(ECO_DIR)/final.def $(ECO_DIR)/handoff/$(DESIGN).lef \
	    $(ECO2_DIR)/final.def $(ECO2_DIR)/handoff/$(DESIGN).lef $(BANNED_CELL_TABLE) $(BUILD)/checks/$(ECO2)/moved_abstract
	python3 scripts/check_eco.py $(ECO_DIR)/final.def $(ECO2_DIR)/final.def --banned $(BANNED_CELLS) --limit-percent 6 --held-places
	tests/eco2/run_moved_kept_cell.sh $(ECO_DIR)/final.def $(ECO2_DIR)/final.def $(BANNED_CELLS) $(BUILD)/checks/$(ECO2)/moved_kept_cell
	python3 scripts/check_banned_cells.py --banned $(BANNED_CELL_TABLE) $(ECO2_NETLIST) $(ECO2_DIR)/final.v
	$(MAKE) test-check-banned-cells
	$(MAKE) eco2-equivalence test-eco2-patch
	$(MAKE) eco2-netlist-bench
	ln -sfn ../$(DESIGN)/views $(ECO2_DIR)/views
	$(MAKE) check-timing-views test-check-timing-views VIEW_CHECK_BUILD=$(ECO2_DIR) VIEW_CHECK_LIB_DIR=$(KIT_DIR)
	$(MAKE) timing-correlation CORRELATION_BUILD=$(ECO2_DIR) CORRELATION_LIB_DIR=$(KIT_DIR)
	tools/check_scan_shift.sh $(ECO2_DIR)/final.v $(BUILD)/checks/$(ECO2)/scan_shift
	tools/check_reset_x.sh --netlist $(ECO2_DIR)/final.v --build $(BUILD)/checks/$(ECO2)/reset_x
	tests/scan/run_bad_chain.sh $(ECO2_DIR)/final.v
	python3 scripts/check_ring_joins.py --def $(ECO2_DIR)/final.def \
	    --report $$(ls -t $(ECO2_DIR)/reports/*_route_drc.rpt | head -1) $(SRAM_GDS_ARGS)
	tests/clock/run_bad_arrival.sh $(ECO2_DIR) $(BUILD)/checks/$(ECO2)/clock_arrival_bad
	BLOCK_DIR=$(ECO2_DIR) KIT_LIB_DIR=$(KIT_DIR) sta -no_splash -exit scripts/check_clock_arrival.tcl

signoff-derivative: derivative-gds released-abstract | signoff-eco2
	$(MAKE) DESIGN=vanderhoof_txm6 signoff-block

# The derivative's sign-off. The scan bench takes the top module by name, and the
# derivative's ports are those of the eight-carrier block. The reset check builds the
# derivative by its own design file. The ring-join check's bad marker is the eight-carrier
# case moved onto the derivative's u_filter_ram0, which both place in R0.
CHECK_DIR := $(BUILD)/checks/$(DESIGN)

signoff-block: $(BLOCK_DIR)/final.gds check-power-sources check-pin-tables
	$(call SIGNOFF_RUN,$(DESIGN))
	$(MAKE) bench
	tests/level/run_bad_bank.sh $(CHECK_DIR)/level_bank_bad
	$(MAKE) handoff
	$(MAKE) check-timing-views test-check-timing-views
	$(MAKE) timing-correlation test-timing-correlation
	$(MAKE) check-banned-cells test-check-banned-cells
	@mkdir -p $(CHECK_DIR)
	tools/check_scan_shift.sh $(BLOCK_DIR)/final.v $(CHECK_DIR)/scan_shift $(DESIGN)
	tools/check_reset_x.sh --design $(DESIGN) --case six_workload --netlist $(BLOCK_DIR)/final.v --build $(CHECK_DIR)/reset_x
	tests/scan/run_bad_chain.sh $(BLOCK_DIR)/final.v $(CHECK_DIR)/scan_shift_bad $(DESIGN)
	sta -no_splash -exit scripts/check_clock_arrival.tcl
	tests/clock/run_bad_arrival.sh $(BLOCK_DIR) $(CHECK_DIR)/clock_arrival_bad
	python3 scripts/check_ring_joins.py --def $(BLOCK_DIR)/final.def --report $(BLOCK_DIR)/reports/7_route_drc.rpt $(SRAM_GDS_ARGS)
	python3 scripts/move_marker.py tests/cases/bad_ring_marker.rpt --def $(BLOCK_DIR)/final.def \
	    --from-origin 40.0 46.56 --instance u_core.u_filter_ram0.u_macro > $(CHECK_DIR)/bad_ring_marker.rpt
	@if python3 scripts/check_ring_joins.py --def $(BLOCK_DIR)/final.def --report $(CHECK_DIR)/bad_ring_marker.rpt \
	    $(SRAM_GDS_ARGS) > $(CHECK_DIR)/bad_ring_marker.log 2>&1; then \
	    echo "check_ring_joins passed a marker on SRAM metal"; exit 1; \
	else \
	    echo "check_ring_joins refused the marker on SRAM metal:"; grep FAIL $(CHECK_DIR)/bad_ring_marker.log | head -2; \
	fi

release:
	$(MAKE) signoff SIGNOFF_FLAGS=--release

# RELEASED ABSTRACTS
# Chip integration holds the abstract of release 1.1 for the eight-carrier block and that of
# release 1.2 for the derivative. Each release commit's routed DEF is built in a clone of its
# own, for the frozen table of the design's sign-off, which compares ports, pins, pin order
# and outline with it.
RELEASED_COMMIT := 406ac5aef1e62ed420c65a2f4aa26c2c3ea9616d
DERIVATIVE_ABSTRACT_COMMIT := 059f8bb99c2c6680d248cf4db37bfef60bd98fc5
RELEASED_DIR := $(BUILD)/released

.PHONY: released-abstract
released-abstract:
	scripts/build_released.sh $(RELEASED_COMMIT) $(RELEASED_DIR)/v1.1 $(THREADS) vanderhoof_txm \
	    build/vanderhoof_txm/final.def
	scripts/build_released.sh $(DERIVATIVE_ABSTRACT_COMMIT) $(RELEASED_DIR)/v1.2 $(THREADS) vanderhoof_txm6 \
	    build/vanderhoof_txm6/final.def

# PIN AND MACRO TABLES
# The integration notes' tables, read again from this layout, must equal the committed ones,
# so that the pins and macros stay where chip integration has them. A copy of the DEF with
# one pin moved must be refused.
PIN_TABLE_DIR := $(BUILD)/checks/$(DESIGN)/pin_tables

.PHONY: check-pin-tables
check-pin-tables: $(BLOCK_DIR)/final.def scripts/pin_table.py $(MACRO_LEFS)
	tests/released/run_pin_tables.sh $(BLOCK_DIR)/final.def $(PIN_TABLE_DIR) \
	    doc/generated/$(DOC_PREFIX)pin_table.rst doc/generated/$(DOC_PREFIX)macro_table.rst $(MACRO_LEFS)

# The ring-join measurement must refuse a marker that lies on the SRAM's own metal.
check-ring-joins-bad: $(BLOCK_DIR)/final.def
	@mkdir -p $(BUILD)/checks
	@if python3 scripts/check_ring_joins.py --def $(BLOCK_DIR)/final.def --report tests/cases/bad_ring_marker.rpt \
	    $(SRAM_GDS_ARGS) > $(BUILD)/checks/bad_ring_marker.log 2>&1; then \
	    echo "check_ring_joins passed a marker on SRAM metal"; exit 1; \
	else \
	    echo "check_ring_joins refused the marker on SRAM metal:"; grep FAIL $(BUILD)/checks/bad_ring_marker.log | head -2; \
	fi

signoff-bench: $(RTL_FILES)
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_VARS) --only $(SIGNOFF_BENCH_CHECKS) -j $(THREADS) --out $(FUNCTION_OUT)

# UNIT CHECKS
unit:
	tools/unit_limiter.sh
	tools/unit_filter.sh
	FILTER_MACROS=3 tools/unit_filter.sh $(BUILD)/unit/filter_three_macros
	tests/unit/run_grid_checks.sh
	tests/unit/run_frontend_checks.sh
	tests/unit/run_butterfly_latency.sh

# SURVIVOR BOUNDS
# The largest values that reach the two eight-carrier survivors (limiter input, butterfly
# multiplicands), bounded stage by stage and compared with the model on the worst grids. The
# bound reaches the limiter's threshold at the first constraint pass, so this target fails
# and stays out of CI and sign-off until the bound closes; its bad grid must be refused.
.PHONY: survivor-bounds
survivor-bounds:
	tests/bounds/run_bad_grid.sh
	python3 scripts/survivor_bounds.py

# TESTBENCH IN BOTH SIMULATORS
# Every case of the design, with the bank check on a design that reads the level.
bench: $(RTL_FILES)
	scripts/run_bench.sh
	$(RUN_BENCH_SIMULATOR)

# FLOORPLAN AND SCAN CHECK
check-floorplan: $(BLOCK_DIR)/4_detail_place.odb
	CHECK_DEF=$(BLOCK_DIR)/placed.def $(call RUN_LAYOUT,scripts/check_floorplan.tcl,$(BLOCK_DIR)/check_floorplan.log)

# The check must refuse a floorplan that breaks its rules.
test-check-floorplan: views
	@for case in tests/cases/bad_floorplan*.def; do \
	    if CHECK_DEF=$$case $(call RUN_LAYOUT,scripts/check_floorplan.tcl,$(BLOCK_DIR)/check_$$(basename $$case .def).log) > /dev/null 2>&1; then \
	        echo "check_floorplan passed $$case, which breaks the floorplan rules"; exit 1; \
	    else \
	        echo "check_floorplan refused $$case:"; grep -E "^FAIL" $(BLOCK_DIR)/check_$$(basename $$case .def).log; \
	    fi; \
	done

clean:
	rm -rf $(BLOCK_DIR)
