# TOOLS
GATESYN   ?= gatesyn
EQCHECK   ?= eqcheck
POPPY     ?= poppy
LAYPNR    ?= laypnr
THREADS   ?= 4

# KIT
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
NLDM       := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBS  := $(foreach vt,RVT LVT SLVT,\
                $(NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                $(NLDM)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                $(NLDM)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                $(NLDM)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                $(NLDM)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)
MACRO_LIB  := $(NLDM)/fakeregfile_128x64.lib

# SOURCES
# QUAD_PKG can name a copy of the package, for a trial size of the slice.
QUAD_PKG        ?= rtl/common/quad_pkg.sv
COMMON_RTL       = $(QUAD_PKG) $(filter-out %/quad_pkg.sv,$(wildcard rtl/common/*.sv))
RTL_order_slice  = $(COMMON_RTL) $(wildcard rtl/order_slice/*.sv)
RTL_xbar         = $(COMMON_RTL) $(wildcard rtl/xbar/*.sv)
RTL_quad_xbar    = $(COMMON_RTL) $(wildcard rtl/quad_xbar/*.sv) rtl/order_slice/order_slice.sv rtl/xbar/xbar.sv

# The top keeps both partitions as black boxes. Its reset synchronizers alone
# need a flop with an asynchronous clear, which is never scanned.
BOXES_quad_xbar  := order_slice xbar
ALLOW_quad_xbar  := DFFASRHQNx1_*
CLOCKS_order_slice := clk
CLOCKS_xbar        := clk
CLOCKS_quad_xbar   := clk pclk

LEVELS := order_slice xbar quad_xbar

# The netlist must match whatever value an x of the RTL takes. Where the
# reference's findings name x or undriven bits that synthesis resolved, a run
# with GOLDEN_X=dont_care lets any value pass there.
GOLDEN_X ?= free
BUILD_REAL := $(realpath build)

# SYNTHESIS
# build/LEVEL/synth holds the netlist, the func and shift SDC as one file each
# (mode settings, then the level's constraints) and the stages for equivalence.
# Like the layout's stages, each file here is made again when the content of
# its inputs changes: the SDC is written anew only where it differs, and the
# netlist follows a stamp of checksums of the RTL, SDC, script and Liberty.
define synth_level
build/$(1)/synth/$(1)_func.sdc build/$(1)/synth/$(1)_shift.sdc: build/$(1)/synth/$(1)_%.sdc: FORCE constraints/$(1)_%.sdc constraints/$(1).sdc
	@mkdir -p $$(@D)
	@cat constraints/$(1)_$$*.sdc constraints/$(1).sdc > $$@.$$$$$$$$.new && \
	  { cmp -s $$@.$$$$$$$$.new $$@ && rm $$@.$$$$$$$$.new || mv $$@.$$$$$$$$.new $$@; }

build/$(1)/synth/synth.inputs: FORCE $$(RTL_$(1)) build/$(1)/synth/$(1)_func.sdc build/$(1)/synth/$(1)_shift.sdc
	$$(call write_stamp,$$@,$$(RTL_$(1)) build/$(1)/synth/$(1)_func.sdc build/$(1)/synth/$(1)_shift.sdc \
	  tools/synth.tcl tools/tools.mk $$(SLOW_LIBS) $$(MACRO_LIB))

build/$(1)/synth/$(1).v: build/$(1)/synth/synth.inputs
	rm -rf build/$(1)/synth/stages
	$$(GATESYN) tools/synth.tcl -level $(1) -out build/$(1)/synth -threads $$(THREADS) \
	    -sdc build/$(1)/synth/$(1)_func.sdc -boxes "$$(BOXES_$(1))" -allow "$$(ALLOW_$(1))" \
	    $$(RTL_$(1)) > build/$(1)/synth/synth.log 2>&1 || { tail -20 build/$(1)/synth/synth.log; exit 1; }
	@grep -E "FLOW-040|FLOW-046|PROOF-001" build/$(1)/synth/synth.log
	@cat build/$(1)/synth/vt_share.txt

.PHONY: synth-$(1) equivalence-$(1)
synth-$(1): build/$(1)/synth/$(1).v

equivalence-$(1): build/$(1)/synth/$(1).v
	@mkdir -p build/$(1)/eqcheck
	$$(GATESYN) ref --top $(1) $$(addprefix --lib ,$$(SLOW_LIBS) $$(MACRO_LIB)) $$(addprefix --blackbox ,$$(BOXES_$(1))) \
	    --findings build/$(1)/eqcheck/ref.findings -o build/$(1)/eqcheck/ref.v $$(RTL_$(1))
	tools/eqcheck_job.sh $(1) "$$(CLOCKS_$(1))" $$(GOLDEN_X) $$(SLOW_LIBS) $$(MACRO_LIB) > build/$(1)/eqcheck/job.yaml
	cd $$(BUILD_REAL)/$(1) && $$(EQCHECK) --config eqcheck/job.yaml
endef
$(foreach level,$(LEVELS),$(eval $(call synth_level,$(level))))

.PHONY: synth equivalence
synth: $(addprefix synth-,$(LEVELS))
equivalence: $(addprefix equivalence-,$(LEVELS))

# SLICE SIZE BY HEAD_DEPTH
# Each trial synthesizes the slice from a copy of the package under build/.
HEAD_DEPTHS ?= 3 4 5 6
HEAD_TRIALS := build/order_slice/synth/head_depth

.PHONY: synth-head-depth
synth-head-depth:
	@for depth in $(HEAD_DEPTHS); do \
	    trial=$(HEAD_TRIALS)/$$depth; mkdir -p $$trial; \
	    sed -E "s/(HEAD_DEPTH +=) *[0-9]+;/\1 $$depth;/" rtl/common/quad_pkg.sv > $$trial/quad_pkg.sv; \
	    grep -Eq "HEAD_DEPTH += $$depth;" $$trial/quad_pkg.sv || exit 1; \
	    $(MAKE) --no-print-directory QUAD_PKG=$$trial/quad_pkg.sv head-depth-trial TRIAL=$$trial || exit 1; \
	done
	@printf "%-10s %8s %10s %8s\n" head_depth cells registers slvt
	@for depth in $(HEAD_DEPTHS); do \
	    trial=$(HEAD_TRIALS)/$$depth; \
	    printf "%-10s %8s %10s %8s\n" $$depth \
	        "$$(awk '$$1 == "cells" {print $$2}' $$trial/results.txt)" \
	        "$$(awk '$$1 == "registers" {print $$2}' $$trial/results.txt)" \
	        "$$(awk '$$1 == "SL" {print $$3}' $$trial/vt_share.txt)"; \
	done | tee $(HEAD_TRIALS)/counts.txt

.PHONY: head-depth-trial
head-depth-trial: build/order_slice/synth/order_slice_func.sdc
	$(GATESYN) tools/synth.tcl -level order_slice -out $(TRIAL) -threads $(THREADS) \
	    -sdc build/order_slice/synth/order_slice_func.sdc $(RTL_order_slice) > $(TRIAL)/synth.log 2>&1

# SIMULATION
# The testbench's make include names its top, cell models and files; a run
# appends its plusargs to SIM_RUN, which compiles and runs in one call.
SIM_THREADS ?= 2
SIM_RUN = $(POPPY) sim --top $(SIM_TOP) --timescale 1ns/1ps --threads $(SIM_THREADS) \
          -v $(SIM_LIBRARY) $(SIM_FILES)

# Appended to SIM_RUN, $(call SIM_RANDOM_START,SEED,MODULE) starts every
# register of MODULE from a random state drawn from SEED.
SIM_RANDOM_START = --two-state=random:$(1) --two-state-module $(2)

# PLACE AND ROUTE
# The layout scripts keep to OpenROAD's commands. Layouts pass to other tools as DEF.
PNR_THREADS ?= 8
PNR = $(LAYPNR) -threads $(PNR_THREADS) -exit
# $(call PNR_AT,N): the same at a thread count of its own, for a stage whose
# result is pinned to N whatever PNR_THREADS is.
PNR_AT = $(LAYPNR) -threads $(1) -exit

# EQUIVALENCE OF THE PLACED NETLIST
# The netlist written from a layout checkpoint with scan flops swapped in and
# the chains stitched, against the RTL, with scan_en and test_mode held at 0.
# The scan outputs exist only in the netlist's chains, so they come off the
# reference and off a copy of the netlist.
PLACED_STAGE ?= 5_scan_stitch

.PHONY: equivalence-placed
equivalence-placed: build/$(LEVEL)/$(PLACED_STAGE).odb
	@mkdir -p build/$(LEVEL)/eqcheck_placed
	NETLIST_STAGE=$(PLACED_STAGE) $(call flow_env,$(LEVEL)) $(PNR) flow/write_netlist.tcl \
	    > build/$(LEVEL)/eqcheck_placed/netlist.log 2>&1 || { tail -20 build/$(LEVEL)/eqcheck_placed/netlist.log; exit 1; }
	sed -E -e '/^ *scan_out,$$/d' -e '/^ *output \[[0-9]+:0\] scan_out;$$/d' -e '/^ *assign scan_out\[[0-9]+\] = /d' \
	    build/$(LEVEL)/netlist/$(PLACED_STAGE).v > build/$(LEVEL)/eqcheck_placed/netlist.v
	! grep -q scan_out build/$(LEVEL)/eqcheck_placed/netlist.v
	$(GATESYN) ref --top $(LEVEL) $(addprefix --lib ,$(SLOW_LIBS) $(MACRO_LIB)) $(addprefix --blackbox ,$(BOXES_$(LEVEL))) \
	    --remove-port scan_out --findings build/$(LEVEL)/eqcheck_placed/ref.findings -o build/$(LEVEL)/eqcheck_placed/ref.v $(RTL_$(LEVEL))
	CANDIDATE=eqcheck_placed/netlist.v REFERENCE=eqcheck_placed/ref.v REPORT_DIR=eqcheck_placed \
	    tools/eqcheck_job.sh $(LEVEL) "$(CLOCKS_$(LEVEL))" $(GOLDEN_X) $(SLOW_LIBS) $(MACRO_LIB) > build/$(LEVEL)/eqcheck_placed/job.yaml
	cd $(BUILD_REAL)/$(LEVEL) && $(EQCHECK) --config eqcheck_placed/job.yaml
