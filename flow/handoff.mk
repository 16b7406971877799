# HAND-OFF VIEWS
# make handoff-s1 takes the routed databases, extractions and views that make
# layout left under build/, and make handoff-s2 those of the second stepping
# under build/s2/. Neither rebuilds them, and a missing one stops the hand-off.
# make handoff-compare then holds the read-back to the sign-off runs' figures.
HANDOFF_ROOT      ?= $(BUILD_ROOT)/handoff
HANDOFF_WORK      := $(HANDOFF_ROOT)/work
HANDOFF_SOURCE_s1 ?= $(BUILD_ROOT)
HANDOFF_SOURCE_s2 ?= $(BUILD_ROOT)/s2
HANDOFF_SIGNOFF   ?= $(BUILD_ROOT)/signoff
STEPPING2_SDC     ?= eco/stepping2.sdc
HANDOFF_STEPPINGS := s1 s2
HANDOFF_MODES     := func shift
HANDOFF_THREADS   ?= 2
HANDOFF_PYTHON    ?= python3 -B

# Each session runs in OpenROAD, whose timer sign-off runs: the stand-alone
# SDC resolves the port budgets' reference pins as sign-off does, and the
# read-back times the hand-off as sign-off times the layout.
HANDOFF_TIMER ?= openroad -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_SCRIPTS := flow/common.tcl flow/eco_common.tcl flow/settings/partitions.tcl

# $(1) stepping, $(2) level, $(3) mode: the mode's SDC files in reading order.
handoff_sdc_files = constraints/$(2)_$(3).sdc constraints/$(2).sdc $(if $(filter s2,$(1)),$(STEPPING2_SDC))

# $(1) stepping, $(2) level: the files handed off, under the stepping's folder.
handoff_files = $(addprefix $(2)/$(2),.gds .v .lef \
  $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(VIEW_CORNERS),_$(mode)_$(corner).sdc)))

# $(1) stepping, $(2) level: the environment of a session.
handoff_env = LEVEL=$(2) BUILD_ROOT=$(HANDOFF_SOURCE_$(1)) PLATFORM_DIR=$(PLATFORM_DIR) \
  HANDOFF_STEPPING=$(1) HANDOFF_DIR=$(HANDOFF_ROOT)/$(1) HANDOFF_VIEWS=$(HANDOFF_ROOT)/$(1)/$(2) \
  HANDOFF_REPORTS=$(HANDOFF_WORK)/$(1)/$(2)

# STAMPS
# $(1) stamp, $(2) input files, $(3) those of them that this file makes.
# As in the layout flow, a product is made again when the content of its
# inputs changes. The flow's own files are read, never made, from here.
define handoff_stamp
$(1): FORCE $(3) $(KIT_STAMP)
	$$(call write_stamp,$$@,$(2) $(3) $(KIT_STAMP))
endef

# ONE LEVEL OF A STEPPING
# $(1) stepping, $(2) level
define handoff_level
$(call handoff_copy,$(1),$(2),$(2).gds,final.gds)
$(call handoff_copy,$(1),$(2),$(2).v,final.v)
$(call handoff_copy,$(1),$(2),$(2).lef,views/$(2).lef)
$(foreach corner,$(VIEW_CORNERS),$(eval $(call handoff_copy,$(1),$(2),$(2)_$(corner).lib,views/$(2)_$(corner).lib)))
$(foreach corner,$(VIEW_CORNERS),$(eval $(call handoff_copy,$(1),$(2),$(2)_$(corner).spef,final.spef)))
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call handoff_mode,$(1),$(2),$(mode),$(corner)))))
endef

# Views that the flow built are copied as they are. The kit has one set of
# extraction rules, so each corner's parasitics are the one extraction of the
# finished layout, which sign-off runs alike on the DEF.
# $(3) the hand-off's file, $(4) the flow's
define handoff_copy
$(HANDOFF_ROOT)/$(1)/$(2)/$(3): FORCE
	@mkdir -p $$(@D)
	@cmp -s $(HANDOFF_SOURCE_$(1))/$(2)/$(4) $$@ || cp $(HANDOFF_SOURCE_$(1))/$(2)/$(4) $$@

endef

# The stand-alone SDC of a mode at a corner, then its read-back from the
# hand-off alone.
# $(3) mode, $(4) corner
define handoff_mode
$(call handoff_stamp,$(HANDOFF_WORK)/$(1)/$(2)/$(3)_$(4)_sdc.inputs,\
  $(HANDOFF_SOURCE_$(1))/$(2)/final.def $(HANDOFF_SOURCE_$(1))/$(2)/final.spef $(call handoff_sdc_files,$(1),$(2),$(3)) \
  $(foreach part,$(PARTITIONS_$(2)),$(HANDOFF_SOURCE_$(1))/$(part)/views/$(part).lef \
    $(HANDOFF_SOURCE_$(1))/$(part)/views/$(part)_$(4).lib) \
  flow/handoff_sdc.tcl $(HANDOFF_SCRIPTS) flow/settings/$(2).tcl)

$(HANDOFF_ROOT)/$(1)/$(2)/$(2)_$(3)_$(4).sdc: $(HANDOFF_WORK)/$(1)/$(2)/$(3)_$(4)_sdc.inputs
	@echo "$(1) $(2): $(3) constraints at $(4)"
	@mkdir -p $$(@D)
	@rm -f $$@
	@$(call handoff_env,$(1),$(2)) HANDOFF_MODE=$(3) HANDOFF_CORNER=$(4) \
	  SDC_FILES="$(call handoff_sdc_files,$(1),$(2),$(3))" \
	  $$(HANDOFF_TIMER) flow/handoff_sdc.tcl > $(HANDOFF_WORK)/$(1)/$(2)/$(3)_$(4)_sdc.log 2>&1 \
	  || { tail -n 30 $(HANDOFF_WORK)/$(1)/$(2)/$(3)_$(4)_sdc.log; exit 1; }

$(call handoff_stamp,$(HANDOFF_WORK)/$(1)/$(2)/$(3)_$(4)_check.inputs,\
  $(HANDOFF_WORK)/$(1)/$(2)/slack_$(3)_$(4).txt flow/handoff_check.tcl $(HANDOFF_SCRIPTS) flow/settings/$(2).tcl,\
  $(addprefix $(HANDOFF_ROOT)/$(1)/,$(call handoff_files,$(1),$(2)) \
    $(foreach part,$(PARTITIONS_$(2)),$(part)/$(part).lef $(foreach corner,$(VIEW_CORNERS),$(part)/$(part)_$(corner).lib))))

$(HANDOFF_WORK)/$(1)/$(2)/$(3)_$(4)_check.log: $(HANDOFF_WORK)/$(1)/$(2)/$(3)_$(4)_check.inputs
	@echo "$(1) $(2): $(3) read-back at $(4)"
	@$(call handoff_env,$(1),$(2)) HANDOFF_MODE=$(3) HANDOFF_CORNER=$(4) \
	  $$(HANDOFF_TIMER) flow/handoff_check.tcl > $$@.run 2>&1 || { tail -n 30 $$@.run; exit 1; }
	@mv $$@.run $$@
endef

# ONE STEPPING
# The manifest lists every file handed off with its SHA-256, for sha256sum -c
# in the stepping's folder.
define handoff_stepping
$(foreach level,$(FLOW_LEVELS),$(eval $(call handoff_level,$(1),$(level))))

$(HANDOFF_ROOT)/$(1)/MANIFEST.sha256: $(foreach level,$(FLOW_LEVELS),\
    $(addprefix $(HANDOFF_ROOT)/$(1)/,$(call handoff_files,$(1),$(level))) \
    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(VIEW_CORNERS),$(HANDOFF_WORK)/$(1)/$(level)/$(mode)_$(corner)_check.log)))
	@cd $(HANDOFF_ROOT)/$(1) && sha256sum $(foreach level,$(FLOW_LEVELS),$(call handoff_files,$(1),$(level))) > MANIFEST.sha256.new
	@mv $$@.new $$@
	@echo "$(1): $$$$(wc -l < $$@) files in $(HANDOFF_ROOT)/$(1), listed in $$@"

.PHONY: handoff-$(1)
handoff-$(1): $(HANDOFF_ROOT)/$(1)/MANIFEST.sha256
endef
$(foreach stepping,$(HANDOFF_STEPPINGS),$(eval $(call handoff_stepping,$(stepping))))

.PHONY: handoff
handoff: $(addprefix handoff-,$(HANDOFF_STEPPINGS))

# READ-BACK AGAINST SIGN-OFF
# The read-back's worst setup and hold of every level, stepping, mode and
# corner, beside the sign-off run's, in $(HANDOFF_WORK)/compare.txt.
.PHONY: handoff-compare
handoff-compare:
	@$(HANDOFF_PYTHON) scripts/handoff_compare.py --work $(HANDOFF_WORK) --signoff $(HANDOFF_SIGNOFF) \
	  --out $(HANDOFF_WORK)/compare.txt

# BAD INPUTS
# The comparison must fail on a read-back 0.6 ps off sign-off and on one below
# zero, and pass on a copy that agrees.
HANDOFF_CASES = $(CHECK_DIR)/cases/handoff_compare

.PHONY: handoff-compare-cases
handoff-compare-cases:
	@rm -rf $(HANDOFF_CASES)
	@$(HANDOFF_PYTHON) tests/cases/handoff_compare.py $(HANDOFF_CASES)

# TWO BUILDS
# make compare-builds OTHER_BUILD=folder compares this build folder with
# another build of the same commit byte for byte, level by level and stage by
# stage, and names the first product that differs.
OTHER_BUILD ?=

.PHONY: compare-builds compare-builds-cases
compare-builds:
	@test -n "$(OTHER_BUILD)" || { echo "FAIL: name the other build folder in OTHER_BUILD"; exit 1; }
	@$(HANDOFF_PYTHON) scripts/compare_builds.py $(BUILD_ROOT) $(OTHER_BUILD) --out $(CHECK_DIR)/compare_builds.txt

# The comparison must fail on a stage's database that differs, on a missing
# product and on a hand-off file that differs, and pass on a copy.
compare-builds-cases:
	@$(HANDOFF_PYTHON) tests/cases/compare_builds.py $(CHECK_DIR)/cases/compare_builds
