# SECOND STEPPING ON THE ROUTED BASE
# Each level's sign-off netlist and parasitics, timed at every mode and corner
# with the second stepping's hold uncertainty and data transition, and the
# ECO that would mend them projected from the base's own hold cells.
# R5_VIEWS and R5_PARTITION_VIEWS can name other inputs, and R5_DIR another
# report folder. R5_LIMIT_PCT is the share of a level's instances that the
# ECO may add or resize, R5_HOLD_SHARE_PCT the share of cell area that hold
# cells must stay under.
R5_VIEWS           ?= build/signoff
R5_PARTITION_VIEWS ?= build
R5_LIMIT_PCT       ?= 3
R5_HOLD_SHARE_PCT  ?= 8
R5_TIMER           ?= sta -no_splash -threads $(CHECK_THREADS) -exit
R5_DIR             ?= $(CHECK_DIR)/r5
R5_RUNS            := func-SS func-FF shift-SS shift-FF

# $(1) level, $(2) step: the script's environment.
r5_env = R5_LEVEL=$(1) R5_STEP=$(2) R5_REPORTS=$(R5_DIR)/$(1) R5_VIEWS=$(R5_VIEWS) \
  R5_PARTITION_VIEWS=$(R5_PARTITION_VIEWS) R5_LIMIT_PCT=$(R5_LIMIT_PCT) \
  R5_HOLD_SHARE_PCT=$(R5_HOLD_SHARE_PCT) PLATFORM_DIR=$(PLATFORM_DIR)

# ONE MODE AND CORNER
# $(1) level, $(2) mode, $(3) corner
define r5_timing
.PHONY: r5-$(1)-$(2)-$(3)
r5-$(1)-$(2)-$(3):
	@mkdir -p $(R5_DIR)/$(1)
	@$$(call check_run,$(R5_DIR)/$(1)/$(2)-$(3).log,\
	  $$(call r5_env,$(1),time) R5_MODE=$(2) R5_CORNER=$(3) \
	  timeout $(CHECK_SECONDS) $$(R5_TIMER) scripts/r5_timing.tcl)
	@grep -E '^(r5|FAIL)' $(R5_DIR)/$(1)/$(2)-$(3).log
endef
$(foreach level,$(CHECK_LEVELS),$(foreach run,$(R5_RUNS),\
  $(eval $(call r5_timing,$(level),$(word 1,$(subst -, ,$(run))),$(word 2,$(subst -, ,$(run)))))))

# ONE LEVEL
.PHONY: $(addprefix r5-,$(CHECK_LEVELS))
$(addprefix r5-,$(CHECK_LEVELS)): r5-%: $(addprefix r5-%-,$(R5_RUNS))
	@$(call check_run,$(R5_DIR)/$*/count.log,$(call r5_env,$*,count) timeout $(CHECK_SECONDS) $(R5_TIMER) scripts/r5_timing.tcl)
	@cat $(R5_DIR)/$*/count.log

# ALL LEVELS
.PHONY: r5
r5: $(addprefix r5-,$(CHECK_LEVELS))

# BAD INPUTS
# tests/cases/r5_LEVEL_FAULT.tcl writes a faulty copy of a level's views, and
# the projection of the R5 run on it must fail. A run that fails for another
# reason, such as a missing file, fails the case.
R5_CASES := $(CHECK_DIR)/cases/r5

.PHONY: r5-case-%
r5-case-%: tests/cases/r5_%.tcl
	@rm -rf $(R5_CASES)/$*
	@mkdir -p $(R5_CASES)/$*
	@CASE_VIEWS=$(R5_VIEWS) CASE_OUTPUT=$(R5_CASES)/$*/views tclsh $<
	@level=$(firstword $(foreach level,$(CHECK_LEVELS),$(if $(filter $(level)_%,$*),$(level)))); \
	  $(MAKE) --no-print-directory r5-$$level R5_VIEWS=$(R5_CASES)/$*/views R5_DIR=$(R5_CASES)/$*/reports; \
	  if grep -Eq '^FAIL: (the ECO would|hold cells would)' $(R5_CASES)/$*/reports/$$level/count.log; then \
	    echo "PASS: the R5 projection fails on $*"; \
	  else \
	    echo "FAIL: the R5 projection does not fail on $*"; exit 1; \
	  fi
