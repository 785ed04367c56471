SYNTH_TOOL  ?= gatesyn
LAYOUT_TOOL ?= laypnr
EQUIV_TOOL  ?= eqcheck

# SYNTHESIS
# tools/synth.tcl reads the design from the environment that the Makefile exports.
RUN_SYNTH = $(SYNTH_TOOL) tools/synth.tcl

# Reference for the equivalence check: the RTL as word-level cells, with the scan outputs
# taken off, since the RTL ties them low and the layout drives them from the chains. Bits of
# unpacked arrays are named as synthesis names them (--names slang, as -arrays bits), or the
# check pairs the derivative's filter-state enables wrongly and ends without a proof.
# $(1) is the output file, $(2) and $(3) the RTL files and the cell Liberty where they are
# not the block's own (the level ECO's patched copy on the updated kit).
RUN_REFERENCE = $(SYNTH_TOOL) ref --top $(DESIGN) $(foreach lib,$(or $(3),$(LIB_SLOW)) $(MACRO_LIBS),--lib $(lib)) \
	$(foreach parameter,$(DESIGN_PARAMETER_WORDS),-G $(parameter)) $(foreach define,$(DESIGN_DEFINES),-D $(define)) \
	--names slang --remove-port scan_out \
	--findings $(1).findings -o $(1) $(or $(2),$(RTL_FILES))

# LAYOUT
# $(1) is the script, $(2) the log.
RUN_LAYOUT = $(LAYOUT_TOOL) -no_init -no_splash -threads $(THREADS) -exit -log $(2) $(1)

# TESTBENCH
# The bench in the team's simulator; scripts/run_bench.sh runs it in Verilator as well.
RUN_BENCH_SIMULATOR = tools/run_bench_poppy.sh

# EQUIVALENCE
# The job runs in its own real folder, with its inputs one folder below.
EQUIV_JOB_TEMPLATE = tools/eqcheck_job.yaml
# A netlist against another, register by register, where clock gates have copies.
EQUIV_NETLIST_JOB_TEMPLATE = tools/eqcheck_netlist_job.yaml

# Where the reference holds values that the RTL leaves open (x, undriven nets, full or
# parallel cases), the netlist may take any value there. Elsewhere it must agree with
# every value of an x. $(1) is the findings file of the reference.
EQUIV_GOLDEN_X = grep -qE '^(x|undriven|full_case|parallel_case) ' $(1) && echo dont_care || echo free
RUN_EQUIV = $(EQUIV_TOOL) --config job.yaml

# CONSTANT REGISTERS
# Register bits that synthesis would remove as constant or equal, with the reason of each,
# from a run under its free register policy (tools/constant_registers.tcl).
REGISTER_REPORT := $(BLOCK_DIR)/synth/removed_registers.txt
export REGISTER_REPORT

.PHONY: constant-registers
constant-registers: $(REGISTER_REPORT)

$(REGISTER_REPORT): $(RTL_FILES) $(SDC_FILE) tools/constant_registers.tcl $(MACRO_LEFS) $(MACRO_LIBS)
	@mkdir -p $(dir $@)
	$(SYNTH_TOOL) tools/constant_registers.tcl > $(dir $@)constant_registers.log 2>&1 || (tail -20 $(dir $@)constant_registers.log; exit 1)
	@awk -F'\t' 'NR > 2 && $$2 != "kept" {count[$$2 " " $$3]++} END {for (class in count) print class, count[class]}' $@
