# LAYOUT
FLOW_LEVELS := order_slice xbar quad_xbar
LEVEL       ?= order_slice

# The place-and-route command comes from tools/tools.mk. The scripts keep to
# OpenROAD's commands, so openroad itself serves where it is not set.
PNR          ?= openroad -threads 8 -exit
VIEWER       ?= openroad -exit
STREAMER     ?= klayout -zz
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD_ROOT   ?= build

FLOW_COMMON := flow/common.tcl flow/settings/partitions.tcl

# The post-route repair times each mode and corner in a session of its own on
# the sign-off extraction, and mends only the ends below its margins.
POST_ROUTE_SCRIPTS := flow/eco_common.tcl flow/eco_timing.tcl flow/extract.tcl

# KIT
# Every file of the kit that a stage reads: technology and cell LEF, Liberty at
# each corner, the macro's views, the parasitics script, the extraction rules,
# the tracks and the GDS that the stream merges. Their checksums stand in one
# file, which every stamp takes in.
KIT_CORNERS := SS TT FF
KIT_FILES := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
  $(foreach corner,$(KIT_CORNERS),$(foreach vt,RVT LVT SLVT,\
    $(foreach group,AO OA SIMPLE,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_$(corner)_nldm_211120.lib.gz) \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(corner)_nldm_220122.lib.gz \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib)) \
  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
  $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/rcx_patterns.rules $(PLATFORM_DIR)/openRoad/make_tracks.tcl \
  $(PLATFORM_DIR)/KLayout/asap7.lyt
KIT_STAMP := $(BUILD_ROOT)/kit.inputs

# STAMPS
# A stamp is a file of checksums that is replaced only when its content
# changes. Each make writes its draft under a name of its own, so that two
# makes side by side never share a draft, and moves it into place at once.
# $(1) stamp, $(2) files whose checksums it holds.
define write_stamp
	@mkdir -p $(dir $(1))
	@md5sum $(2) > $(1).$$$$$$$$.new && { cmp -s $(1).$$$$$$$$.new $(1) && rm $(1).$$$$$$$$.new || mv $(1).$$$$$$$$.new $(1); }
endef

$(KIT_STAMP): FORCE
	$(call write_stamp,$@,$(KIT_FILES))

$(foreach level,$(FLOW_LEVELS),\
  $(eval NETLIST_$(level) ?= $(BUILD_ROOT)/$(level)/synth/$(level).v)\
  $(eval SDC_$(level) ?= $(BUILD_ROOT)/$(level)/synth/$(level)_func.sdc))

# The top reads each partition as the abstract and the timing views written
# from its routed database, and streams the partition's own GDS.
VIEW_CORNERS := slow typical fast
PARTITIONS_quad_xbar := xbar order_slice
PARTITION_VIEWS_quad_xbar := $(foreach part,$(PARTITIONS_quad_xbar),\
  $(BUILD_ROOT)/$(part)/views/$(part).lef \
  $(foreach corner,$(VIEW_CORNERS),$(BUILD_ROOT)/$(part)/views/$(part)_$(corner).lib))
PARTITION_GDS_quad_xbar := $(foreach part,$(PARTITIONS_quad_xbar),$(BUILD_ROOT)/$(part)/final.gds)

# FLOW_SETTINGS can name another settings file for every stage.
flow_env = LEVEL=$(1) BUILD_ROOT=$(BUILD_ROOT) PLATFORM_DIR=$(PLATFORM_DIR) \
  NETLIST=$(NETLIST_$(1)) SDC_FILES="$(SDC_$(1))" FLOW_SETTINGS=$(FLOW_SETTINGS)

.PHONY: FORCE
FORCE:

# STAGE RULE
# $(1) level, $(2) stage, $(3) script, $(4) input files, $(5) product.
# A stage runs again when the content of its inputs changes, as its .inputs
# file of checksums records, not when their dates alone change. Besides the
# files named, every stage reads the flow's common scripts, the level's
# settings, the kit and, at a level with partitions, their abstracts and
# timing views.
flow_stamp_files = $(4) $(FLOW_COMMON) flow/settings/$(1).tcl $(FLOW_SETTINGS) flow/$(3) \
  $(KIT_STAMP) $(PARTITION_VIEWS_$(1))

define flow_stamp
$(BUILD_ROOT)/$(1)/$(2).inputs: FORCE $(4) $(KIT_STAMP) $(PARTITION_VIEWS_$(1))
	$$(call write_stamp,$$@,$(call flow_stamp_files,$(1),$(2),$(3),$(4)))
endef

define flow_stage
$(call flow_stamp,$(1),$(2),$(3),$(4))

$(BUILD_ROOT)/$(1)/$(or $(5),$(2).odb): $(BUILD_ROOT)/$(1)/$(2).inputs
	@echo "$(1): $(2)"
	@$(flow_env) $(PNR) flow/$(3) > $(BUILD_ROOT)/$(1)/$(2).log 2>&1 \
	  || { tail -n 30 $(BUILD_ROOT)/$(1)/$(2).log; exit 1; }
	$(if $(6),@$(flow_env) HOLD_STAGE=$(2) $(PNR) flow/$(6) > $(BUILD_ROOT)/$(1)/$(2)_hold.log 2>&1 \
	  || { tail -n 30 $(BUILD_ROOT)/$(1)/$(2)_hold.log; exit 1; })
endef

# Each timing view is written in a session with its corner alone, and the
# abstract with the slow one, from the finished layout and its extraction.
define flow_view
$(call flow_stamp,$(1),views/$(2),views.tcl,\
  $(BUILD_ROOT)/$(1)/final.odb $(BUILD_ROOT)/$(1)/final.spef $(SDC_$(1)))

$(BUILD_ROOT)/$(1)/views/$(1)_$(2).lib: $(BUILD_ROOT)/$(1)/views/$(2).inputs
	@echo "$(1): $(2) view"
	@$(flow_env) VIEW_CORNER=$(2) $(PNR) flow/views.tcl > $(BUILD_ROOT)/$(1)/views/$(2).log 2>&1 \
	  || { tail -n 30 $(BUILD_ROOT)/$(1)/views/$(2).log; exit 1; }
endef

define flow_level
$(call flow_stage,$(1),1_floorplan,floorplan.tcl,\
  $(NETLIST_$(1)) $(SDC_$(1)) $(PARTITION_VIEWS_$(1)))
$(call flow_stage,$(1),2_pdn,pdn.tcl,\
  $(BUILD_ROOT)/$(1)/1_floorplan.odb $(SDC_$(1)))
$(call flow_stage,$(1),3_scan_swap,scan_swap.tcl,\
  $(BUILD_ROOT)/$(1)/2_pdn.odb $(SDC_$(1)))
$(call flow_stage,$(1),4_global_place,place.tcl,\
  $(BUILD_ROOT)/$(1)/3_scan_swap.odb $(SDC_$(1)))
$(call flow_stage,$(1),5_scan_stitch,scan_stitch.tcl,\
  $(BUILD_ROOT)/$(1)/4_global_place.odb $(SDC_$(1)))
$(call flow_stage,$(1),6_detail_place,detail_place.tcl,\
  $(BUILD_ROOT)/$(1)/5_scan_stitch.odb $(SDC_$(1)))
$(call flow_stage,$(1),7_cts,cts.tcl,\
  $(BUILD_ROOT)/$(1)/6_detail_place.odb $(SDC_$(1)) flow/hold.tcl,,hold.tcl)
$(call flow_stage,$(1),8_global_route,global_route.tcl,\
  $(BUILD_ROOT)/$(1)/7_cts.odb $(SDC_$(1)) flow/hold.tcl,,hold.tcl)
$(call flow_stage,$(1),9_detail_route,detail_route.tcl,\
  $(BUILD_ROOT)/$(1)/8_global_route.odb $(SDC_$(1)))
$(call flow_stamp,$(1),9_post_route,post_route_eco.tcl,\
  $(BUILD_ROOT)/$(1)/9_detail_route.odb $(SDC_$(1)) $(POST_ROUTE_SCRIPTS))

$(BUILD_ROOT)/$(1)/9_post_route.odb: $(BUILD_ROOT)/$(1)/9_post_route.inputs
	@echo "$(1): 9_post_route"
	@$(flow_env) ECO_INPUT=$(BUILD_ROOT)/$(1)/9_detail_route.odb ECO_OUTPUT=$(BUILD_ROOT)/$(1)/9_post_route \
	  $(PNR) flow/post_route_eco.tcl > $(BUILD_ROOT)/$(1)/9_post_route.log 2>&1 \
	  || { tail -n 30 $(BUILD_ROOT)/$(1)/9_post_route.log; exit 1; }
# The finish stage writes the database, DEF and netlist, and the DEF's
# extraction as sign-off runs it.
$(call flow_stage,$(1),10_finish,finish.tcl,\
  $(BUILD_ROOT)/$(1)/9_post_route.odb $(SDC_$(1)) flow/extract.tcl,final.odb)

$(BUILD_ROOT)/$(1)/final.def $(BUILD_ROOT)/$(1)/final.v $(BUILD_ROOT)/$(1)/final.spef: $(BUILD_ROOT)/$(1)/final.odb

$(foreach corner,$(VIEW_CORNERS),$(eval $(call flow_view,$(1),$(corner))))
$(BUILD_ROOT)/$(1)/views/$(1).lef: $(BUILD_ROOT)/$(1)/views/$(1)_slow.lib

# The GDS stream is checked by its inputs' content like the stages.
$(call flow_stamp,$(1),gds,gds.py,$(BUILD_ROOT)/$(1)/final.def $(PARTITION_GDS_$(1)))

$(BUILD_ROOT)/$(1)/final.gds: $(BUILD_ROOT)/$(1)/gds.inputs
	@echo "$(1): gds"
	@$(STREAMER) -r flow/gds.py -rd level=$(1) -rd build_root=$(BUILD_ROOT) -rd platform=$(PLATFORM_DIR) \
	  -rd partitions="$(PARTITIONS_$(1))" > $(BUILD_ROOT)/$(1)/gds.log 2>&1 \
	  || { tail -n 30 $(BUILD_ROOT)/$(1)/gds.log; exit 1; }

# The picture is drawn again when the content of its DEF or script changes.
$(call flow_stamp,$(1),picture,picture.tcl,$(BUILD_ROOT)/$(1)/$(PICTURE_STAGE).def)

$(BUILD_ROOT)/$(1)/$(PICTURE_STAGE).def: $(BUILD_ROOT)/$(1)/$(PICTURE_STAGE).odb

$(BUILD_ROOT)/$(1)/$(1).png: $(BUILD_ROOT)/$(1)/picture.inputs
	@echo "$(1): picture"
	@QT_QPA_PLATFORM=offscreen $(flow_env) PICTURE_DEF=$(BUILD_ROOT)/$(1)/$(PICTURE_STAGE).def \
	  $(VIEWER) flow/picture.tcl > $(BUILD_ROOT)/$(1)/picture.log 2>&1 \
	  || { tail -n 30 $(BUILD_ROOT)/$(1)/picture.log; exit 1; }
endef

# PICTURE_STAGE names the checkpoint drawn by make picture.
PICTURE_STAGE ?= final

$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_level,$(level))))

# TARGETS FOR LEVEL
.PHONY: floorplan pdn scan_swap global_place scan_stitch place cts global_route route post_route finish
.PHONY: views gds picture layout check_floorplan
floorplan:    $(BUILD_ROOT)/$(LEVEL)/1_floorplan.odb
pdn:          $(BUILD_ROOT)/$(LEVEL)/2_pdn.odb
scan_swap:    $(BUILD_ROOT)/$(LEVEL)/3_scan_swap.odb
global_place: $(BUILD_ROOT)/$(LEVEL)/4_global_place.odb
scan_stitch:  $(BUILD_ROOT)/$(LEVEL)/5_scan_stitch.odb
place:        $(BUILD_ROOT)/$(LEVEL)/6_detail_place.odb
cts:          $(BUILD_ROOT)/$(LEVEL)/7_cts.odb
global_route: $(BUILD_ROOT)/$(LEVEL)/8_global_route.odb
route:        $(BUILD_ROOT)/$(LEVEL)/9_detail_route.odb
post_route:   $(BUILD_ROOT)/$(LEVEL)/9_post_route.odb
finish:       $(BUILD_ROOT)/$(LEVEL)/final.odb
views:        $(BUILD_ROOT)/$(LEVEL)/views/$(LEVEL).lef \
              $(foreach corner,$(VIEW_CORNERS),$(BUILD_ROOT)/$(LEVEL)/views/$(LEVEL)_$(corner).lib)
gds:          $(BUILD_ROOT)/$(LEVEL)/final.gds
picture:      $(BUILD_ROOT)/$(LEVEL)/$(LEVEL).png

# Every level to GDS with its views, partitions first.
layout: $(foreach level,$(FLOW_LEVELS),$(BUILD_ROOT)/$(level)/final.gds $(BUILD_ROOT)/$(level)/views/$(level).lef \
          $(foreach corner,$(VIEW_CORNERS),$(BUILD_ROOT)/$(level)/views/$(level)_$(corner).lib))

# CHECK_INPUT and CHECK_SETTINGS can name a database, DEF or settings file to
# hold to the targets in place of the level's own.
CHECK_INPUT ?= $(BUILD_ROOT)/$(LEVEL)/6_detail_place.odb
check_floorplan: $(if $(filter $(BUILD_ROOT)/%,$(CHECK_INPUT)),$(CHECK_INPUT))
	@$(call flow_env,$(LEVEL)) FLOW_SETTINGS=$(CHECK_SETTINGS) CHECK_INPUT=$(CHECK_INPUT) \
	  $(PNR) flow/check_floorplan.tcl
