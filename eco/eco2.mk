# FUNCTIONAL ECO: PER-CARRIER OUTPUT LEVEL
# vanderhoof_txm_eco2 is the kit ECO's routed database with the level patch taken in. The
# patch applies to a copy of rtl/, which stays as released, and the copy is synthesized on
# the updated kit with every banned cell kept out of use. The six-carrier derivative is
# built from the same copy. The unpatched RTL is synthesized
# the same way, so that the ECO step can tell the changed registers by their cones.
ECO2 := vanderhoof_txm_eco2
ECO2_DIR ?= $(BUILD)/$(ECO2)
ECO2_SRC := $(ECO2_DIR)/src
ECO2_PATCH := eco/level.patch
ECO2_DESIGN_FILE := designs/$(ECO2).json
ECO2_RTL_FILES := $(shell tclsh flow/design_files.tcl $(ECO2_DESIGN_FILE) rtl)
ECO2_NETLIST := $(ECO2_DIR)/synth/$(DESIGN).v
ECO2_BASE_NETLIST := $(ECO2_DIR)/synth_base/$(DESIGN).v
ECO2_LIB_SLOW := $(KIT_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
ECO2_DONT_USE = $(KIT_DONT_USE) $(shell awk -F'\t' 'NR > 1 {print $$1}' $(KIT_DIR)/banned_cells.tsv 2> /dev/null)

.PHONY: eco2-src eco2-synth eco2-unit

# The patch covers the RTL and the filter's unit checks. It must apply whole, with no offset
# or fuzz, so that it changes exactly what was reviewed.
eco2-src: $(ECO2_SRC)/applied

$(ECO2_SRC)/applied: $(ECO2_PATCH) $(wildcard rtl/*.sv) $(wildcard tests/unit/*)
	rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)
	cp -r rtl $(ECO2_SRC)/rtl
	mkdir -p $(ECO2_SRC)/tests && cp -r tests/unit $(ECO2_SRC)/tests/unit
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO2_SRC) < $(ECO2_PATCH) > $(ECO2_SRC)/patch.log 2>&1 \
	    || (cat $(ECO2_SRC)/patch.log; exit 1)
	@! grep -E "offset|fuzz|FAILED|reject" $(ECO2_SRC)/patch.log || (echo "the level patch did not apply exactly"; exit 1)
	@for file in $(ECO2_RTL_FILES); do test -s $$file || { echo "$$file is missing after the patch"; exit 1; }; done
	@cat $(ECO2_SRC)/patch.log
	touch $@
	touch $(ECO2_SRC)/rtl/*.sv

# The derivative is synthesized from the same patched copy, with its own top and defines.
# The copy's files are touched after the mark, so that a rule of theirs without a recipe
# runs only when the patch is applied again, and does not rebuild the derivative each time.
$(filter $(ECO2_SRC)/%,$(RTL_FILES)): $(ECO2_SRC)/applied ;

# The derivative's own make calls find the copy written, so that two never write it at once.
derivative-gds ci-derivative: $(ECO2_SRC)/applied

# UNIT CHECKS
# The filter with its levels against its own reference, both filter-state maps, and the
# scaling at every sample and gain.
eco2-unit: $(ECO2_SRC)/applied
	RTL_DIR=$(ECO2_SRC)/rtl TEST_DIR=$(ECO2_SRC)/tests/unit tools/unit_filter.sh $(BUILD)/unit/$(ECO2)_filter
	FILTER_MACROS=3 RTL_DIR=$(ECO2_SRC)/rtl TEST_DIR=$(ECO2_SRC)/tests/unit tools/unit_filter.sh $(BUILD)/unit/$(ECO2)_filter_three_macros
	RTL_DIR=$(ECO2_SRC)/rtl TEST_DIR=$(ECO2_SRC)/tests/unit tools/unit_level_scale.sh $(BUILD)/unit/$(ECO2)_level_scale

# BENCH
# The main bench's runs in sign-off, then every eight-carrier and level case on the patched
# RTL, and the model's own tests.
.PHONY: ci-eco2 eco2-bench eco2-netlist-bench

ci-eco2: eco2-unit
	signoff run signoff/$(ECO2).toml --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/$(ECO2)_function
	$(MAKE) eco2-bench
	cd tests/model && python3 test_model.py

eco2-bench: $(ECO2_SRC)/applied
	DESIGN_TOP=$(ECO2) BENCH_BUILD_DIR=$(BUILD)/bench/$(ECO2) scripts/run_bench.sh

# The same cases on the ECO's final netlist, four-state, in the team's simulator.
eco2-netlist-bench: $(ECO2_DIR)/final.def
	BENCH_NETLIST=$(ECO2_DIR)/final.v DESIGN_TOP=$(ECO2) BENCH_BUILD_DIR=$(BUILD)/bench/$(ECO2)_netlist $(RUN_BENCH_SIMULATOR)

# SYNTHESIS
# $(1) is the output folder, $(2) the RTL files.
ECO2_SYNTH_ENV = SYNTH_DIR=$(1) NETLIST=$(1)/$(DESIGN).v RTL_FILES="$(2)" REGISTER_NAMES=$(1)/register_names.txt \
	LIB_SLOW=$(ECO2_LIB_SLOW) DONT_USE_CELLS="$(ECO2_DONT_USE)"

define ECO2_SYNTHESIS
	@mkdir -p $(1)
	rm -rf $(1)/stages
	python3 scripts/register_names.py --top $(DESIGN) $(foreach lib,$(ECO2_LIB_SLOW) $(MACRO_LIBS),--lib $(lib)) \
	    $(foreach parameter,$(DESIGN_PARAMETER_WORDS),--parameter $(parameter)) --output $(1)/register_names.txt $(2)
	$(ECO2_SYNTH_ENV) $(RUN_SYNTH) > $(1)/synth.log 2>&1 || (tail -40 $(1)/synth.log; exit 1)
	@grep -E "^(cells|Note: \[FLOW-040\])" $(1)/synth.log
endef

eco2-synth: $(ECO2_NETLIST) $(ECO2_BASE_NETLIST)

$(ECO2_NETLIST): $(ECO2_SRC)/applied tools/synth.tcl $(SDC_FILE) $(MACRO_LEFS) $(MACRO_LIBS) $(KIT_DIR)/kit.log
	$(call ECO2_SYNTHESIS,$(ECO2_DIR)/synth,$(ECO2_RTL_FILES))

$(ECO2_BASE_NETLIST): $(RTL_FILES) tools/synth.tcl $(SDC_FILE) $(MACRO_LEFS) $(MACRO_LIBS) $(KIT_DIR)/kit.log
	$(call ECO2_SYNTHESIS,$(ECO2_DIR)/synth_base,$(RTL_FILES))

# ECO STAGE
# Each step saves its database, and the next one starts from it. The patch copies the
# changed registers' cones into the kit ECO's database; scan, clock and a repair on global
# routes follow, then the detailed route, the clock trim, a repair on the extracted wires, the
# count and the finish.
ECO2_ENV = BLOCK_DIR=$(ECO2_DIR) KIT_DIR=$(KIT_DIR) KIT_LIB_DIR=$(KIT_DIR) ECO2_BASE_SPEF_DIR=$(ECO_DIR) \
	LIB_SLOW=$(KIT_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib LIB_FAST=$(KIT_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
ECO2_SCRIPTS := flow/eco2.tcl flow/$(DESIGN)/eco2.tcl flow/lib/scan.tcl flow/clock_arrivals.tcl scripts/filter_spef.py
ECO2_PATCH_SCRIPTS := flow/eco2_patch.tcl scripts/eco_cones.py flow/$(DESIGN)/eco2.tcl
# Nets of the patched netlist that the kit ECO's database already computes.
ECO2_REUSE := eco/level_reuse.txt
ECO2_STAGE = $(ECO2_ENV) ECO2_STEP=$(1) $(call RUN_LAYOUT,flow/eco2.tcl,$(ECO2_DIR)/$(2).log) > /dev/null \
	|| (tail -40 $(ECO2_DIR)/$(2).log; exit 1)
ECO2_REPORTS := $(foreach stage,0_base final,$(foreach mode,func shift,$(ECO2_DIR)/reports/$(stage)_$(mode)_summary.txt))

.PHONY: eco2 eco2-placed eco2-count

eco2: $(ECO2_DIR)/final.gds $(ECO2_DIR)/reports/eco2_changes.txt $(ECO2_REPORTS)
	@for report in $(ECO2_REPORTS); do \
	    echo "$$(basename $$report _summary.txt): $$(grep -E '^(setup|hold)_(wns|tns)|violations' $$report | tr '\n' ' ')"; \
	done

# Up to the repairs before routing, where the patch is judged.
eco2-placed: $(ECO2_DIR)/4_shift.odb

$(ECO2_DIR)/0_base.odb: $(ECO_DIR)/final.def $(ECO2_SCRIPTS) $(KIT_DIR)/kit.log
	@mkdir -p $(ECO2_DIR)
	ECO2_START=$(ECO_DIR)/final.odb $(call ECO2_STAGE,base,0_base)
	@grep -E "^(fill and decap|largest clock)" $(ECO2_DIR)/0_base.log

$(ECO2_DIR)/1_patch.odb: $(ECO2_DIR)/0_base.odb $(ECO2_NETLIST) $(ECO2_BASE_NETLIST) $(ECO2_PATCH_SCRIPTS) $(ECO2_REUSE)
	$(ECO2_ENV) ECO2_DIR=$(ECO2_DIR) ECO2_START=$(ECO2_DIR)/0_base.odb ECO2_NETLIST=$(ECO2_NETLIST) \
	    ECO2_BASE_NETLIST=$(ECO2_BASE_NETLIST) ECO2_CHANGED= ECO2_REUSE=$(ECO2_REUSE) \
	    $(call RUN_LAYOUT,flow/eco2_patch.tcl,$(ECO2_DIR)/1_patch.log) > /dev/null || (tail -40 $(ECO2_DIR)/1_patch.log; exit 1)
	@grep -E "^(changed registers|added|removed|swept|new flops)" $(ECO2_DIR)/1_patch.log || true

$(ECO2_DIR)/2_scan.odb: $(ECO2_DIR)/1_patch.odb $(ECO2_SCRIPTS)
	$(call ECO2_STAGE,scan,2_scan)
	@grep -E "^(scan chain|scan links|scan_out)" $(ECO2_DIR)/2_scan.log

$(ECO2_DIR)/3_clock.odb: $(ECO2_DIR)/2_scan.odb $(ECO2_SCRIPTS)
	$(call ECO2_STAGE,clock,3_clock)
	@grep -E "^clock" $(ECO2_DIR)/3_clock.log

$(ECO2_DIR)/4_repair.odb: $(ECO2_DIR)/3_clock.odb $(ECO2_SCRIPTS)
	$(call ECO2_STAGE,repair,4_repair)
	@grep -E "^cells changed" $(ECO2_DIR)/4_repair.log
	@cat $(ECO2_DIR)/reports/4_repair_summary.txt

$(ECO2_DIR)/4_shift.odb: $(ECO2_DIR)/4_repair.odb $(ECO2_SCRIPTS)
	$(call ECO2_STAGE,shift,4_shift)
	@grep -E "^cells changed" $(ECO2_DIR)/4_shift.log
	@cat $(ECO2_DIR)/reports/4_shift_summary.txt

$(ECO2_DIR)/5_route.odb: $(ECO2_DIR)/4_shift.odb $(ECO2_SCRIPTS)
	$(call ECO2_STAGE,route,5_route)

$(ECO2_DIR)/6_trim.odb: $(ECO2_DIR)/5_route.odb $(ECO2_SCRIPTS)
	$(call ECO2_STAGE,trim,6_trim)
	@grep -E "^(clock trim|6_trim)" $(ECO2_DIR)/6_trim.log

$(ECO2_DIR)/7_eco.odb: $(ECO2_DIR)/6_trim.odb $(ECO2_SCRIPTS)
	$(call ECO2_STAGE,eco,7_eco)
	@grep -E "^cells changed" $(ECO2_DIR)/7_eco.log

# The count runs on the repaired database, before the finish, and stops the build over the
# bound.
$(ECO2_DIR)/final.def: $(ECO2_DIR)/7_eco.odb $(ECO2_DIR)/reports/7_eco_count_changes.txt $(ECO2_SCRIPTS)
	$(call ECO2_STAGE,finish,8_finish)
	@cat $(ECO2_DIR)/reports/8_final_summary.txt

eco2-count: $(ECO2_DIR)/reports/eco2_changes.txt

$(ECO2_DIR)/reports/eco2_changes.txt: $(ECO2_DIR)/final.def $(ECO2_SCRIPTS)
	$(ECO2_ENV) ECO2_STEP=count ECO2_DB=$(ECO2_DIR)/final.odb $(call RUN_LAYOUT,flow/eco2.tcl,$(ECO2_DIR)/count.log) > /dev/null \
	    || (tail -20 $(ECO2_DIR)/count.log; exit 1)
	@cat $@

# The same count on a database before the finish: 7_eco in the build, 4_shift while the patch
# is judged.
$(ECO2_DIR)/reports/%_count_changes.txt: $(ECO2_DIR)/%.odb $(ECO2_SCRIPTS)
	$(ECO2_ENV) ECO2_STEP=count ECO2_DB=$< ECO2_COUNT_LABEL=$*_count $(call RUN_LAYOUT,flow/eco2.tcl,$(ECO2_DIR)/count_$*.log) > /dev/null \
	    || (tail -20 $(ECO2_DIR)/count_$*.log; exit 1)
	@head -7 $@

# TIMING BEFORE AND AFTER
# Each mode in a session of its own, on the updated kit's extraction rules.
$(ECO2_DIR)/reports/0_base_%_summary.txt: $(ECO2_DIR)/0_base.odb $(ECO2_SCRIPTS)
	$(ECO2_ENV) ECO2_STEP=report ECO2_STAGE=0_base ECO2_DB=$(ECO2_DIR)/0_base.odb SIGNOFF_MODE=$* \
	    $(call RUN_LAYOUT,flow/eco2.tcl,$(ECO2_DIR)/report_0_base_$*.log) > /dev/null || (tail -20 $(ECO2_DIR)/report_0_base_$*.log; exit 1)

$(ECO2_DIR)/reports/final_%_summary.txt: $(ECO2_DIR)/final.def $(ECO2_SCRIPTS)
	$(ECO2_ENV) ECO2_STEP=report ECO2_STAGE=final ECO2_DB=$(ECO2_DIR)/final.odb SIGNOFF_MODE=$* \
	    $(call RUN_LAYOUT,flow/eco2.tcl,$(ECO2_DIR)/report_final_$*.log) > /dev/null || (tail -20 $(ECO2_DIR)/report_final_$*.log; exit 1)

# GDS
$(ECO2_DIR)/final.gds: $(ECO2_DIR)/final.def flow/merge_gds.py
	klayout -zz -r flow/merge_gds.py -rd def_path=$(ECO2_DIR)/final.def -rd gds_path=$@ \
	    -rd tech_file=$(PLATFORM_DIR)/sky130hd.lyt -rd "lef_files=$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)" \
	    -rd "gds_files=$(CELL_GDS) $(SRAM_GDS)" > $(ECO2_DIR)/gds.log 2>&1 || (tail -20 $(ECO2_DIR)/gds.log; exit 1)
	@tail -1 $(ECO2_DIR)/gds.log

# EQUIVALENCE IN TWO PROOFS
# The ECO's netlist against the patched synthesized netlist, register by register, and that
# netlist against the patched RTL, as the placed netlist against the RTL. Only an exit 0 of
# both passes. The kit ECO's clock gates have copies that the tree builder made, which only
# the netlist job lets stand for their gate. A proof of a routed database's netlist
# directly against the RTL ends without an answer here, on the kit ECO's unchanged database
# too. $(1) is the netlist, $(2) the folder.
ECO2_HINTS ?= $(dir $(ECO2_NETLIST))stages
ECO2_EQUIV_LIBS = $(subst $(space),$(comma) ,$(foreach lib,$(ECO2_LIB_SLOW) $(MACRO_LIBS),'in/$(notdir $(lib))'))

define ECO2_EQUIVALENCE
	rm -rf $(2) && mkdir -p $(2)/netlist/in $(2)/rtl/in
	tclsh flow/strip_ports.tcl $(1) $(2)/netlist/in/netlist.v scan_out
	tclsh flow/strip_ports.tcl $(ECO2_NETLIST) $(2)/netlist/in/golden.v scan_out
	cp $(ECO2_LIB_SLOW) $(MACRO_LIBS) $(2)/netlist/in/
	sed -e 's|@TOP@|$(DESIGN)|' -e 's|@THREADS@|$(THREADS)|' -e "s|@LIBS@|$(ECO2_EQUIV_LIBS)|" \
	    $(EQUIV_NETLIST_JOB_TEMPLATE) > $(2)/netlist/job.yaml
	$(call RUN_REFERENCE,$(2)/rtl/in/reference.v,$(ECO2_RTL_FILES),$(ECO2_LIB_SLOW)) > $(2)/rtl/reference.log 2>&1 || (tail -20 $(2)/rtl/reference.log; exit 1)
	tclsh flow/strip_ports.tcl $(ECO2_NETLIST) $(2)/rtl/in/netlist.v scan_out
	cp -r $(ECO2_HINTS) $(2)/rtl/in/stages
	cp $(ECO2_LIB_SLOW) $(MACRO_LIBS) $(2)/rtl/in/
	sed -e 's|@TOP@|$(DESIGN)|' -e 's|@THREADS@|$(THREADS)|' -e "s|@GOLDEN_X@|$$($(call EQUIV_GOLDEN_X,$(2)/rtl/in/reference.v.findings))|" \
	    -e "s|@LIBS@|$(ECO2_EQUIV_LIBS)|" $(EQUIV_JOB_TEMPLATE) > $(2)/rtl/job.yaml
	@result=0; for proof in netlist rtl; do \
	    cd $$(realpath $(2)/$$proof) && start=$$(date +%s) && status=0 && { $(RUN_EQUIV) > run.log 2>&1 || status=$$?; }; \
	    echo "equivalence $$proof exit $$status after $$(( $$(date +%s) - start )) s"; grep -i "verdict" run.log | tail -1 | cut -c1-300; \
	    [ $$status -eq 0 ] || result=1; cd $(CURDIR); \
	done; exit $$result
endef

.PHONY: eco2-equivalence eco2-patch-equivalence eco2-equivalence-of test-eco2-patch

eco2-equivalence: $(ECO2_DIR)/final.def $(ECO2_NETLIST)
	$(MAKE) --no-print-directory eco2-equivalence-of ECO2_EQUIV_OF=$(ECO2_DIR)/final.v ECO2_EQUIV_AT=$(ECO2_DIR)/equivalence

eco2-patch-equivalence: $(ECO2_DIR)/1_patch.odb $(ECO2_NETLIST)
	$(MAKE) --no-print-directory eco2-equivalence-of ECO2_EQUIV_OF=$(ECO2_DIR)/1_patch.v ECO2_EQUIV_AT=$(ECO2_DIR)/patch_equivalence

# Any netlist of the ECO, named by ECO2_EQUIV_OF, with its proofs in ECO2_EQUIV_AT.
eco2-equivalence-of:
	@test -s "$(ECO2_EQUIV_OF)" || { echo "no netlist '$(ECO2_EQUIV_OF)'"; exit 1; }
	$(call ECO2_EQUIVALENCE,$(ECO2_EQUIV_OF),$(ECO2_EQUIV_AT))

# BAD INPUTS OF THE PATCH
# The step must refuse a new netlist whose registers are not the database's, here the new
# netlist with every register of the filter renamed. A copy of the patched netlist in which
# one changed register is back on its old cone, as if that cone had not been copied, must
# fail the netlist proof, which must name that register among the points that differ. That
# proof ends without a trace (exit 2, not 1), since the copy's registers no longer pair up
# one to one with the synthesized netlist's.
ECO2_BAD_DIR ?= $(ECO2_DIR)_bad
ECO2_PATCH_RUN = $(ECO2_ENV) ECO2_DIR=$(1) BLOCK_DIR=$(1) ECO2_START=$(ECO2_DIR)/0_base.odb \
	ECO2_NETLIST=$(2) ECO2_BASE_NETLIST=$(ECO2_BASE_NETLIST) ECO2_CHANGED= ECO2_REUSE=$(ECO2_REUSE) \
	$(call RUN_LAYOUT,flow/eco2_patch.tcl,$(1)/1_patch.log) > /dev/null

test-eco2-patch: $(ECO2_DIR)/1_patch.odb $(ECO2_NETLIST)
	@mkdir -p $(ECO2_BAD_DIR)/renamed $(ECO2_BAD_DIR)/uncopied
	python3 tests/eco2/rename_registers.py $(ECO2_NETLIST) $(ECO2_BAD_DIR)/renamed/$(DESIGN).v --prefix u_filter.
	@if $(call ECO2_PATCH_RUN,$(ECO2_BAD_DIR)/renamed,$(ECO2_BAD_DIR)/renamed/$(DESIGN).v); then \
	    echo "the patch step took a netlist whose filter registers were renamed"; exit 1; \
	elif ! grep -q "registers do not match" $(ECO2_BAD_DIR)/renamed/1_patch.log; then \
	    tail -20 $(ECO2_BAD_DIR)/renamed/1_patch.log; echo "the patch step failed on the renamed netlist for another reason"; exit 1; \
	else \
	    echo "the patch step refused the renamed netlist:"; grep "^FAIL" $(ECO2_BAD_DIR)/renamed/1_patch.log | cut -c1-240; \
	fi
	python3 tests/eco2/make_uncopied.py $(ECO2_DIR)/0_start.v $(ECO2_DIR)/1_patch.v $(ECO2_DIR)/reports/1_patch_cones.txt \
	    $(ECO2_BAD_DIR)/uncopied/1_patch.v --lef $(SC_LEF) $(MACRO_LEFS) | tee $(ECO2_BAD_DIR)/uncopied/register.txt
	@status=0; $(MAKE) --no-print-directory eco2-equivalence-of ECO2_EQUIV_OF=$(ECO2_BAD_DIR)/uncopied/1_patch.v \
	    ECO2_EQUIV_AT=$(ECO2_BAD_DIR)/uncopied/equivalence > $(ECO2_BAD_DIR)/uncopied.log 2>&1 || status=$$?; \
	register=$$(cut -d' ' -f1 $(ECO2_BAD_DIR)/uncopied/register.txt); \
	if [ $$status -ne 0 ] && grep -qE "^equivalence netlist exit [12] " $(ECO2_BAD_DIR)/uncopied.log \
	        && grep "points that differ" $(ECO2_BAD_DIR)/uncopied/equivalence/netlist/run.log | grep -qF "$$register"; then \
	    echo "the patch with the old cone of $$register failed the equivalence check:"; \
	    grep -E "^equivalence" $(ECO2_BAD_DIR)/uncopied.log; \
	else \
	    tail -20 $(ECO2_BAD_DIR)/uncopied.log; echo "the patch with the old cone of $$register did not fail the equivalence check at that register"; exit 1; \
	fi

# PICTURE
# Where the level ECO added and removed cells, over the kit ECO's layout, for the ECO record.
.PHONY: eco2-picture
eco2-picture: $(ECO2_DIR)/final.def scripts/eco_picture.py
	python3 scripts/eco_picture.py $(ECO_DIR)/final.def $(ECO2_DIR)/final.def doc/images/vanderhoof_txm_eco2_changes.png \
	    --lef $(SC_LEF) $(MACRO_LEFS) --scale 2.5
