# OWN CHECKS
# CHECK_STAGE, CHECK_DATABASE_<level> and FLAT_VIEWS can name other inputs. A
# missing one fails its check.
CHECK_LEVELS  := order_slice xbar quad_xbar
CHECK_STAGE   ?= final
CHECK_DIR     ?= build/checks
CHECK_THREADS ?= 4
CHECK_SECONDS ?= 600
CHECK_PYTHON  ?= python3 -B

$(foreach level,$(CHECK_LEVELS),\
  $(eval CHECK_DATABASE_$(level) ?= build/$(level)/$(CHECK_STAGE).odb))

# The top's simulations link the partitions' netlists under it.
CHECK_PARTITIONS_quad_xbar := order_slice xbar

# The kit's behavioural models are read where they lie. Its LVT and SLVT
# cells are simulated on the RVT models, which the netlist copies name.
CELL_MODEL_DIR    := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CHECK_CELL_MODELS := $(addprefix $(CELL_MODEL_DIR)/asap7sc7p5t_,SEQ_RVT_TT_220101.v AO_RVT_TT_201020.v \
                       INVBUF_RVT_TT_201020.v OA_RVT_TT_201020.v SIMPLE_RVT_TT_201020.v) \
                     $(CELL_MODEL_DIR)/empty.v
CHECK_MACRO_MODEL := rtl/macros/fakeregfile_128x64.sv

# $(1) level, $(2) check folder under CHECK_DIR: the simulator's inputs.
check_sim_files = $(wordlist 2,$(words $(CHECK_CELL_MODELS)),$(CHECK_CELL_MODELS)) $(CHECK_MACRO_MODEL) \
  $(foreach module,$(1) $(CHECK_PARTITIONS_$(1)),$(CHECK_DIR)/$(2)/$(1)/$(module).v) $(CHECK_DIR)/$(2)/$(1)/bench.sv

# $(1) log, then the command; the log's tail is shown when the command fails.
check_run = $(2) > $(1) 2>&1 || { tail -n 20 $(1); echo "FAIL: see $(1)"; exit 1; }

# CHECKS OF A LEVEL
define check_level
.PHONY: check-netlist-$(1) check-scan-$(1) check-xstate-$(1) check-shares-$(1)

check-netlist-$(1): PNR_THREADS = $(CHECK_THREADS)
check-netlist-$(1):
	@mkdir -p $(CHECK_DIR)/netlist/$(1)
	@$$(call check_run,$(CHECK_DIR)/netlist/$(1)/$(CHECK_STAGE).log,\
	  CHECK_DATABASE=$$(CHECK_DATABASE_$(1)) CHECK_NETLIST=$(CHECK_DIR)/netlist/$(1)/$(CHECK_STAGE).v \
	  timeout $(CHECK_SECONDS) $$(PNR) scripts/netlist.tcl)

check-scan-$(1): SIM_TOP = scan_shift_bench
check-scan-$(1): SIM_LIBRARY = $(firstword $(CHECK_CELL_MODELS))
check-scan-$(1): SIM_FILES = $$(call check_sim_files,$(1),scan)
check-scan-$(1): SIM_THREADS = $(CHECK_THREADS)
check-scan-$(1): check-netlist-$(1) $(addprefix check-netlist-,$(CHECK_PARTITIONS_$(1)))
	@$(CHECK_PYTHON) scripts/scan_shift.py bench --level $(1) --stage $(CHECK_STAGE) --netlists $(CHECK_DIR)/netlist --out $(CHECK_DIR)/scan/$(1)
	@rm -f $(CHECK_DIR)/scan/$(1)/trace.txt
	@$$(call check_run,$(CHECK_DIR)/scan/$(1)/sim.log,timeout $(CHECK_SECONDS) $$(SIM_RUN))
	@$(CHECK_PYTHON) scripts/scan_shift.py judge --level $(1) --out $(CHECK_DIR)/scan/$(1) \
	  > $(CHECK_DIR)/scan/$(1)/result.txt; status=$$$$?; cat $(CHECK_DIR)/scan/$(1)/result.txt; exit $$$$status

check-xstate-$(1): SIM_TOP = reset_x_bench
check-xstate-$(1): SIM_LIBRARY = $(firstword $(CHECK_CELL_MODELS))
check-xstate-$(1): SIM_FILES = $$(call check_sim_files,$(1),xstate)
check-xstate-$(1): SIM_THREADS = $(CHECK_THREADS)
check-xstate-$(1): check-netlist-$(1) $(addprefix check-netlist-,$(CHECK_PARTITIONS_$(1)))
	@$(CHECK_PYTHON) scripts/reset_x.py bench --level $(1) --stage $(CHECK_STAGE) --netlists $(CHECK_DIR)/netlist --out $(CHECK_DIR)/xstate/$(1)
	@rm -f $(CHECK_DIR)/xstate/$(1)/trace.txt
	@$$(call check_run,$(CHECK_DIR)/xstate/$(1)/sim.log,timeout $(CHECK_SECONDS) $$(SIM_RUN))
	@$(CHECK_PYTHON) scripts/reset_x.py judge --level $(1) --out $(CHECK_DIR)/xstate/$(1) \
	  > $(CHECK_DIR)/xstate/$(1)/result.txt; status=$$$$?; cat $(CHECK_DIR)/xstate/$(1)/result.txt; exit $$$$status

check-shares-$(1): PNR_THREADS = $(CHECK_THREADS)
check-shares-$(1):
	@mkdir -p $(CHECK_DIR)/shares
	@$$(call check_run,$(CHECK_DIR)/shares/$(1).log,\
	  LEVEL=$(1) CHECK_DATABASE=$$(CHECK_DATABASE_$(1)) CHECK_REPORT=$(CHECK_DIR)/shares/$(1).txt \
	  PLATFORM_DIR=$(PLATFORM_DIR) timeout $(CHECK_SECONDS) $$(PNR) scripts/shares.tcl)
	@grep -E '^($(1): |PASS|VIOLATION)' $(CHECK_DIR)/shares/$(1).log
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call check_level,$(level))))

# FLAT TIMING
# Each level's final netlist and parasitics from its sign-off run, timed as
# one design at each mode and corner.
FLAT_VIEWS   ?= build/signoff
FLAT_SUFFIX  ?=
FLAT_EXTRA_SDC ?=
FLAT_SDC     ?=
FLAT_TIMER   ?= sta -no_splash -threads $(CHECK_THREADS) -exit
FLAT_RUNS    := func-SS func-FF shift-SS shift-FF

.PHONY: $(addprefix flat-timing-,$(FLAT_RUNS))
$(addprefix flat-timing-,$(FLAT_RUNS)): flat-timing-%:
	@mkdir -p $(CHECK_DIR)/flat
	@$(call check_run,$(CHECK_DIR)/flat/$*.log,\
	  FLAT_MODE=$(word 1,$(subst -, ,$*)) FLAT_CORNER=$(word 2,$(subst -, ,$*)) FLAT_VIEWS=$(FLAT_VIEWS) \
	  FLAT_SUFFIX=$(FLAT_SUFFIX) FLAT_EXTRA_SDC="$(FLAT_EXTRA_SDC)" FLAT_SDC="$(FLAT_SDC)" \
	  FLAT_REPORTS=$(CHECK_DIR)/flat/$* PLATFORM_DIR=$(PLATFORM_DIR) \
	  timeout $(CHECK_SECONDS) $(FLAT_TIMER) scripts/flat_timing.tcl)
	@grep -E '^(flat|FAIL)' $(CHECK_DIR)/flat/$*.log

# FLOORPLAN ON THE ROUTED LAYOUT
# The floorplan check of each level, held to the level's routed database.
.PHONY: $(addprefix check-floorplan-,$(CHECK_LEVELS))
$(addprefix check-floorplan-,$(CHECK_LEVELS)): check-floorplan-%:
	@mkdir -p $(CHECK_DIR)/floorplan
	@$(call check_run,$(CHECK_DIR)/floorplan/$*.log,\
	  $(MAKE) --no-print-directory check_floorplan LEVEL=$* CHECK_INPUT=$(CHECK_DATABASE_$*) PNR_THREADS=$(CHECK_THREADS))
	@tail -n 3 $(CHECK_DIR)/floorplan/$*.log

# ALL LEVELS
.PHONY: check-scan check-xstate check-flat-timing check-shares check-floorplan own-checks
check-scan:        $(addprefix check-scan-,$(CHECK_LEVELS))
check-xstate:      $(addprefix check-xstate-,$(CHECK_LEVELS))
check-flat-timing: $(addprefix flat-timing-,$(FLAT_RUNS))
check-shares:      $(addprefix check-shares-,$(CHECK_LEVELS))
check-floorplan:   $(addprefix check-floorplan-,$(CHECK_LEVELS))
own-checks:        check-scan check-xstate check-flat-timing check-shares check-floorplan

# SECOND STEPPING
# The same checks on the second stepping's databases and sign-off runs, with
# results under build/checks/s2.
S2_CHECK_VARS := CHECK_DIR=$(CHECK_DIR)/s2 FLAT_SUFFIX=_s2 FLAT_EXTRA_SDC=eco/stepping2.sdc \
  $(foreach level,$(CHECK_LEVELS),CHECK_DATABASE_$(level)=build/s2/$(level)/final.odb)
.PHONY: own-checks-s2
own-checks-s2:
	@$(MAKE) --no-print-directory -k own-checks $(S2_CHECK_VARS)

# BAD INPUTS
# tests/cases/LEVEL_FAULT.tcl writes a faulty copy of a database, which a
# check then reads through CHECK_DATABASE_LEVEL and must fail on.
$(CHECK_DIR)/cases/%.odb: PNR_THREADS = $(CHECK_THREADS)
$(CHECK_DIR)/cases/%.odb: tests/cases/%.tcl FORCE
	@mkdir -p $(@D)
	@$(call check_run,$(@:.odb=.log),CASE_STAGE=$(CHECK_STAGE) CASE_OUTPUT=$@ timeout $(CHECK_SECONDS) $(PNR) $<)

# CELL BREAKDOWN
# Each level's routed cells by group beside its synthesis netlist, and the
# utilization of the partitions after placement and after routing, written
# as rst tables.
BREAKDOWN_BUILD  ?= build
BREAKDOWN_OUTPUT ?= build/cell_breakdown.rst

.PHONY: cell-breakdown
cell-breakdown: PNR_THREADS = 1
cell-breakdown:
	@mkdir -p $(CHECK_DIR)
	@$(call check_run,$(CHECK_DIR)/cell_breakdown.log,\
	  BREAKDOWN_BUILD=$(BREAKDOWN_BUILD) BREAKDOWN_OUTPUT=$(BREAKDOWN_OUTPUT) BREAKDOWN_LEVELS="$(CHECK_LEVELS)" \
	  $(foreach level,$(CHECK_LEVELS),CLOCKS_$(level)="$(CLOCKS_$(level))") \
	  timeout $(CHECK_SECONDS) $(PNR) scripts/cell_breakdown.tcl)
	@cat $(BREAKDOWN_OUTPUT)
