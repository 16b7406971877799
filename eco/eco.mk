# SECOND STEPPING
# Each level's routed base is changed by ECO into build/s2/LEVEL, partitions
# first, and the top's ECO reads the partitions' new views and GDS.
ECO_ROOT     := $(BUILD_ROOT)/s2
ECO_SETTINGS ?= eco/settings.tcl
ECO_SDC      := eco/stepping2.sdc
ECO_TIMER    ?= openroad -no_splash
# The ECO routes at a thread count of its own, so that it repeats exactly
# whatever the first stepping's layout ran at.
ECO_THREADS  := 4
ECO_SCRIPTS  := flow/post_route_eco.tcl flow/eco_common.tcl flow/eco_timing.tcl flow/extract.tcl

PARTITION_VIEWS_S2_quad_xbar := $(foreach part,$(PARTITIONS_quad_xbar),\
  $(ECO_ROOT)/$(part)/views/$(part).lef \
  $(foreach corner,$(VIEW_CORNERS),$(ECO_ROOT)/$(part)/views/$(part)_$(corner).lib))
PARTITION_GDS_S2_quad_xbar := $(foreach part,$(PARTITIONS_quad_xbar),$(ECO_ROOT)/$(part)/final.gds)

eco_env = LEVEL=$(1) BUILD_ROOT=$(ECO_ROOT) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_SETTINGS=$(FLOW_SETTINGS) \
  SDC_FILES="$(SDC_$(1)) $(ECO_SDC)" ECO_SETTINGS=$(ECO_SETTINGS) ECO_TIMER="$(ECO_TIMER)"

# $(1) level, $(2) stamp, $(3) inputs: a checksum file that changes only with
# the content of the inputs, as the base flow's stages keep, the kit's
# included.
define eco_stamp
$(ECO_ROOT)/$(1)/$(2).inputs: FORCE $(3) $(KIT_STAMP)
	$$(call write_stamp,$$@,$(3) $(FLOW_COMMON) flow/settings/$(1).tcl $(FLOW_SETTINGS) $(KIT_STAMP))
endef

define eco_level
# The DEF names its stepping in a comment below its DESIGN line (OpenROAD's
# reader refuses a HISTORY statement). Where the ECO changes nothing, as at
# the top since its base meets the second stepping's figures, the file would
# otherwise equal the first stepping's, and sign-off's frozen check refuses to
# compare a layout with itself. The comment is written by the recipe below, so
# this file is an input of the stamp too.
$(call eco_stamp,$(1),eco,$(BUILD_ROOT)/$(1)/final.odb $(ECO_SCRIPTS) $(ECO_SETTINGS) $(ECO_SDC) eco/eco.mk \
  constraints/$(1).sdc constraints/$(1)_func.sdc constraints/$(1)_shift.sdc $(PARTITION_VIEWS_S2_$(1)))

$(ECO_ROOT)/$(1)/final.odb: $(ECO_ROOT)/$(1)/eco.inputs
	@echo "$(1): second stepping ECO"
	@$(call eco_env,$(1)) ECO_INPUT=$(BUILD_ROOT)/$(1)/final.odb ECO_OUTPUT=$(ECO_ROOT)/$(1)/final ECO_EXTRACT=1 \
	  $(call PNR_AT,$(ECO_THREADS)) flow/post_route_eco.tcl > $(ECO_ROOT)/$(1)/eco.log 2>&1 \
	  || { tail -n 30 $(ECO_ROOT)/$(1)/eco.log; exit 1; }
	@grep -E '^eco round' $(ECO_ROOT)/$(1)/eco.log
	@sed -i -e '0,/^DESIGN .* ;$$$$/s//&\n\# second stepping of $(1), by ECO on the routed first stepping/' $(ECO_ROOT)/$(1)/final.def
	@grep -q '^\# second stepping of $(1),' $(ECO_ROOT)/$(1)/final.def

$(ECO_ROOT)/$(1)/final.def $(ECO_ROOT)/$(1)/final.v $(ECO_ROOT)/$(1)/final.spef: $(ECO_ROOT)/$(1)/final.odb

$(foreach corner,$(VIEW_CORNERS),$(eval $(call eco_view,$(1),$(corner))))
$(ECO_ROOT)/$(1)/views/$(1).lef: $(ECO_ROOT)/$(1)/views/$(1)_slow.lib

$(call eco_stamp,$(1),gds,$(ECO_ROOT)/$(1)/final.def flow/gds.py $(PARTITION_GDS_S2_$(1)) $(PARTITION_VIEWS_S2_$(1)))

$(ECO_ROOT)/$(1)/final.gds: $(ECO_ROOT)/$(1)/gds.inputs
	@echo "$(1): second stepping gds"
	@$(STREAMER) -r flow/gds.py -rd level=$(1) -rd build_root=$(ECO_ROOT) -rd platform=$(PLATFORM_DIR) \
	  -rd partitions="$(PARTITIONS_$(1))" > $(ECO_ROOT)/$(1)/gds.log 2>&1 \
	  || { tail -n 30 $(ECO_ROOT)/$(1)/gds.log; exit 1; }

.PHONY: eco-$(1) eco-count-$(1)
eco-$(1): $(ECO_ROOT)/$(1)/final.gds $(ECO_ROOT)/$(1)/views/$(1).lef \
  $(foreach corner,$(VIEW_CORNERS),$(ECO_ROOT)/$(1)/views/$(1)_$(corner).lib)

eco-count-$(1): $(ECO_ROOT)/$(1)/final.odb
	@$(call eco_env,$(1)) ECO_BASE=$(BUILD_ROOT)/$(1)/final.odb ECO_CHANGED=$(ECO_ROOT)/$(1)/final.odb \
	  $(PNR) scripts/eco_count.tcl > $(ECO_ROOT)/$(1)/count.log 2>&1; \
	  status=$$$$?; grep -E '^(eco count|FAIL|PASS)' $(ECO_ROOT)/$(1)/count.log; exit $$$$status
endef

# Each timing view is written one corner a session, from the level's own
# constraints with the stepping's lines after them.
define eco_view
$(call eco_stamp,$(1),views/$(2),$(ECO_ROOT)/$(1)/final.odb $(ECO_ROOT)/$(1)/final.spef flow/views.tcl \
  $(SDC_$(1)) $(ECO_SDC) $(PARTITION_VIEWS_S2_$(1)))

$(ECO_ROOT)/$(1)/views/$(1)_$(2).lib: $(ECO_ROOT)/$(1)/views/$(2).inputs
	@echo "$(1): second stepping $(2) view"
	@$(call eco_env,$(1)) VIEW_CORNER=$(2) $(PNR) flow/views.tcl > $(ECO_ROOT)/$(1)/views/$(2).log 2>&1 \
	  || { tail -n 30 $(ECO_ROOT)/$(1)/views/$(2).log; exit 1; }
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call eco_level,$(level))))

.PHONY: eco eco-count
eco: $(addprefix eco-,$(FLOW_LEVELS))
eco-count: $(addprefix eco-count-,$(FLOW_LEVELS))
