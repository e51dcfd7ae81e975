PNR ?= openroad -no_init -exit
OPENROAD ?= openroad -no_init -exit
FLOW_THREADS ?= $(or $(PNR_THREADS),4)
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_ROOT := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
BUILD_DIR ?= build

PLATFORM_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
CELL_LEFS = $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_LIBS_SS = $(foreach vt,LVT SLVT RVT,\
  $(PLATFORM_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(PLATFORM_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(PLATFORM_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
CELL_LIBS_FF = $(subst _SS_,_FF_,$(CELL_LIBS_SS))
CELL_LIBS_TT = $(subst _SS_,_TT_,$(CELL_LIBS_SS))

REGFILE_LEF ?= $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
REGFILE_LIB ?= $(PLATFORM_LIB_DIR)/fakeregfile_128x64.lib
QUEUE_RAM_LEF ?= $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
QUEUE_RAM_LIB ?= $(PLATFORM_LIB_DIR)/fakeram7_64x256.lib
SENSOR_LEF ?= views/td_sensor.lef
SENSOR_LIB ?= views/td_sensor_ss.lib
SENSOR_LIB_FF ?= views/td_sensor_ff.lib

# partition views written from its placed database
PART_DIR = $(BUILD_DIR)/pic_part
PART_LEF = $(PART_DIR)/pic_part.lef
PART_LIB_SS = $(PART_DIR)/pic_part_ss.lib
PART_LIB_FF = $(PART_DIR)/pic_part_ff.lib

SDC_pic_part ?= constraints/pic_part_func.sdc
SDC_pic_top ?= constraints/pic_top_func.sdc
NETLIST_pic_part ?= $(BUILD_DIR)/pic_part/synth.v
NETLIST_pic_top ?= $(BUILD_DIR)/pic_top/synth.v

LEFS_pic_part = $(CELL_LEFS) $(REGFILE_LEF)
LIBS_pic_part = $(CELL_LIBS_SS) $(REGFILE_LIB)
FAST_LIBS_pic_part = $(CELL_LIBS_FF) $(REGFILE_LIB)
LEFS_pic_top ?= $(CELL_LEFS) $(REGFILE_LEF) $(QUEUE_RAM_LEF) $(SENSOR_LEF) $(PART_LEF)
LIBS_pic_top ?= $(CELL_LIBS_SS) $(REGFILE_LIB) $(QUEUE_RAM_LIB) $(SENSOR_LIB) $(PART_LIB_SS)

FLOW_SCRIPTS = $(FLOW_ROOT)/scripts

# Every stage reads load.tcl, which times routed wires with the parasitics that extract.tcl writes
# in a session of the open layout tool (the sign-off extractor), and sources the layout tool's own
# timer settings when a make include names them in PNR_TIMER_SETTINGS.
FLOW_LOAD_INPUTS = $(FLOW_SCRIPTS)/load.tcl $(FLOW_SCRIPTS)/extract.tcl $(PNR_TIMER_SETTINGS)
export FLOW_EXTRACT = $(OPENROAD)
export FLOW_TIMER_SETTINGS = $(PNR_TIMER_SETTINGS)

# A stage that fails may have written its checkpoint already, so its outputs are removed.
.DELETE_ON_ERROR:

# Make compares dates, so each stage's scripts and settings are hashed into a stamp while the
# makefiles are read, and the stamp is rewritten only when the hash changes. A new stamp takes the
# date of its newest input. The temporary file carries the shell's process number because CI runs
# several makes at once.
stage_stamp = $(BUILD_DIR)/$(1)/stamps/$(2).sha256
stage_refresh = mkdir -p $(BUILD_DIR)/$(1)/stamps && new=$(call stage_stamp,$(1),$(2)).$$$$ && \
	sha256sum $(3) > $$new && \
	if [ -f $(call stage_stamp,$(1),$(2)) ]; then \
	  cmp -s $$new $(call stage_stamp,$(1),$(2)) && rm $$new || mv $$new $(call stage_stamp,$(1),$(2)); \
	else \
	  touch -r "$$(ls -t $(3) | head -1)" $$new && mv $$new $(call stage_stamp,$(1),$(2)); \
	fi
stage_inputs = $(if $(shell $(call stage_refresh,$(1),$(2),$(3)) || echo failed),\
	$(error cannot hash the inputs of the $(2) stage of $(1)),$(call stage_stamp,$(1),$(2)))

# A stage whose outputs come out unchanged keeps their old dates, so that the stages after it do not
# run again, and make would then run it at every call. So a stage records the content of its
# prerequisites after each run, and runs again only when that content differs or the output that
# make asked for is missing: a stage is redone when its inputs' content changes, not their dates.
# Used in a recipe, where $$@ and $$^ are the rule's: $(call unchanged_inputs,LEVEL,NAME) || COMMAND,
# then $(call record_inputs,LEVEL,NAME).
stage_ran = $(BUILD_DIR)/$(1)/stamps/$(2).ran
unchanged_inputs = test -f $(call stage_ran,$(1),$(2)) && test -e $@ && sha256sum $^ | cmp -s - $(call stage_ran,$(1),$(2)) && \
	echo "$(2) of $(1): the inputs' content is that of its last run, outputs kept"
record_inputs = mkdir -p $(BUILD_DIR)/$(1)/stamps && sha256sum $^ > $(call stage_ran,$(1),$(2))

# one stage: $(call flow_stage,LEVEL,SCRIPT,INPUT_DB,LOG,ENVIRONMENT)
define flow_stage
mkdir -p $(BUILD_DIR)/$(1)
$(call unchanged_inputs,$(1),$(or $(4),$(2))) || \
FLOW_LEVEL=$(1) FLOW_BUILD=$(BUILD_DIR)/$(1) FLOW_PLATFORM=$(PLATFORM_DIR) FLOW_THREADS=$(FLOW_THREADS) \
FLOW_LEFS="$(LEFS_$(1))" FLOW_LIBS="$(LIBS_$(1))" FLOW_NETLIST=$(NETLIST_$(1)) FLOW_SDC=$(SDC_$(1)) \
$(if $(3),FLOW_INPUT_DB=$(3)) $(if $(PNR_SETTINGS_$(1)),FLOW_TOOL_SETTINGS=$(PNR_SETTINGS_$(1))) $(5) \
$(PNR) -log $(BUILD_DIR)/$(1)/$(or $(4),$(2)).log $(FLOW_SCRIPTS)/$(2).tcl
$(call record_inputs,$(1),$(or $(4),$(2)))
endef

define level_rules
$(BUILD_DIR)/$(1)/1_floorplan.odb: $(NETLIST_$(1)) $(filter-out $(CELL_LEFS),$(LEFS_$(1))) \
    $(call stage_inputs,$(1),floorplan,$(SDC_$(1)) constraints/$(1)_common.sdc $(FLOW_LOAD_INPUTS) \
      $(FLOW_SCRIPTS)/floorplan.tcl $(FLOW_ROOT)/$(1)/config.tcl $(FLOW_ROOT)/$(1)/floorplan.tcl)
	$$(call flow_stage,$(1),floorplan)

$(BUILD_DIR)/$(1)/2_power_grid.odb: $(BUILD_DIR)/$(1)/1_floorplan.odb \
    $(call stage_inputs,$(1),power_grid,$(FLOW_LOAD_INPUTS) $(FLOW_SCRIPTS)/power_grid.tcl $(FLOW_ROOT)/$(1)/power_grid.tcl)
	$$(call flow_stage,$(1),power_grid,$$<)

$(BUILD_DIR)/$(1)/3_scan_swap.odb: $(BUILD_DIR)/$(1)/2_power_grid.odb $(call stage_inputs,$(1),scan_swap,$(FLOW_LOAD_INPUTS) $(FLOW_SCRIPTS)/scan_swap.tcl)
	$$(call flow_stage,$(1),scan_swap,$$<)

$(BUILD_DIR)/$(1)/4_place.odb $(BUILD_DIR)/$(1)/4_place.def &: $(BUILD_DIR)/$(1)/3_scan_swap.odb \
    $(call stage_inputs,$(1),place,$(FLOW_LOAD_INPUTS) $(FLOW_SCRIPTS)/place.tcl $(FLOW_SCRIPTS)/scan_stitch.tcl $(FLOW_ROOT)/$(1)/scan.tcl)
	$$(call flow_stage,$(1),place,$$<)

$(BUILD_DIR)/$(1)/4_place.png: $(BUILD_DIR)/$(1)/4_place.odb $(call stage_inputs,$(1),picture,$(FLOW_SCRIPTS)/picture.tcl)
	FLOW_LEFS="$(LEFS_$(1))" FLOW_PLATFORM=$(PLATFORM_DIR) FLOW_DEF=$(BUILD_DIR)/$(1)/4_place.def \
	FLOW_IMAGE=$$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) $(FLOW_SCRIPTS)/picture.tcl

$(BUILD_DIR)/$(1)/5_cts.odb: $(BUILD_DIR)/$(1)/4_place.odb $(call stage_inputs,$(1),cts,$(FLOW_LOAD_INPUTS) $(FLOW_SCRIPTS)/cts.tcl $(FLOW_ROOT)/$(1)/cts.tcl)
	$$(call flow_stage,$(1),cts,$$<)

$(BUILD_DIR)/$(1)/5_2_hold.odb: $(BUILD_DIR)/$(1)/5_cts.odb $(call stage_inputs,$(1),hold,$(FLOW_LOAD_INPUTS) $(FLOW_SCRIPTS)/hold.tcl $(FLOW_ROOT)/$(1)/hold.tcl)
	$$(call flow_stage,$(1),hold,$$<,hold,FLOW_LIBS="$$(FAST_LIBS_$(1))")

$(BUILD_DIR)/$(1)/6_route.odb: $(BUILD_DIR)/$(1)/5_2_hold.odb \
    $(call stage_inputs,$(1),route,$(FLOW_LOAD_INPUTS) $(FLOW_SCRIPTS)/route.tcl $(FLOW_ROOT)/$(1)/route.tcl)
	$$(call flow_stage,$(1),route,$$<)

# ECO on the routed layout, one corner a session: slew, setup and hold at the slow corner, then hold
# at the fast one
$(BUILD_DIR)/$(1)/7_1_eco_slow.odb: $(BUILD_DIR)/$(1)/6_route.odb \
    $(call stage_inputs,$(1),eco,$(FLOW_LOAD_INPUTS) $(FLOW_SCRIPTS)/eco.tcl $(FLOW_ROOT)/$(1)/eco.tcl)
	$$(call flow_stage,$(1),eco,$$<,eco_slow,FLOW_CORNER=ss FLOW_ECO_OUTPUT=7_1_eco_slow \
	  FLOW_ECO_DRC=$(BUILD_DIR)/$(1)/6_route_drc.rpt)

$(BUILD_DIR)/$(1)/7_eco.odb: $(BUILD_DIR)/$(1)/7_1_eco_slow.odb $(call stage_stamp,$(1),eco)
	$$(call flow_stage,$(1),eco,$$<,eco_fast,FLOW_CORNER=ff FLOW_ECO_OUTPUT=7_eco \
	  FLOW_ECO_DRC=$(BUILD_DIR)/$(1)/7_1_eco_slow_drc.rpt FLOW_LIBS="$$(FAST_LIBS_$(1))")

$(BUILD_DIR)/$(1)/final.odb $(BUILD_DIR)/$(1)/final.def $(BUILD_DIR)/$(1)/final.v $(BUILD_DIR)/$(1)/final.gds &: \
    $(BUILD_DIR)/$(1)/7_eco.odb \
    $(call stage_inputs,$(1),finish,$(FLOW_LOAD_INPUTS) $(FLOW_SCRIPTS)/finish.tcl $(FLOW_SCRIPTS)/gds_merge.py $(FLOW_ROOT)/$(1)/finish.tcl)
	$$(call flow_stage,$(1),finish,$$<)

$(BUILD_DIR)/$(1)/final.png: $(BUILD_DIR)/$(1)/final.def $(call stage_stamp,$(1),picture)
	FLOW_LEFS="$(LEFS_$(1))" FLOW_PLATFORM=$(PLATFORM_DIR) FLOW_DEF=$(BUILD_DIR)/$(1)/final.def \
	FLOW_IMAGE=$$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) $(FLOW_SCRIPTS)/picture.tcl

floorplan-$(1): $(BUILD_DIR)/$(1)/1_floorplan.odb
place-$(1): $(BUILD_DIR)/$(1)/4_place.odb $(BUILD_DIR)/$(1)/4_place.png
cts-$(1): $(BUILD_DIR)/$(1)/5_2_hold.odb
route-$(1): $(BUILD_DIR)/$(1)/6_route.odb
eco-$(1): $(BUILD_DIR)/$(1)/7_eco.odb
finish-$(1): $(BUILD_DIR)/$(1)/final.gds $(BUILD_DIR)/$(1)/final.png

.PHONY: floorplan-$(1) place-$(1) cts-$(1) route-$(1) eco-$(1) finish-$(1)
endef

$(eval $(call level_rules,pic_part))

# floorplan and scan targets of a placed level
define check_rules
FLOORPLAN_DEF_$(1) ?= $(BUILD_DIR)/$(1)/4_place.def

check-floorplan-$(1): $$(FLOORPLAN_DEF_$(1))
	FLOW_LEVEL=$(1) FLOW_LEFS="$$(LEFS_$(1))" FLOW_PLATFORM=$(PLATFORM_DIR) \
	FLOW_DEF=$$(FLOORPLAN_DEF_$(1)) $(PNR) $(FLOW_ROOT)/check_floorplan.tcl

.PHONY: check-floorplan-$(1)
endef

$(foreach level,pic_part pic_top,$(eval $(call check_rules,$(level))))

# the top reads the partition's abstract and a timing view per corner, each view written from the
# final layout in a session of its own, from the constraints without port drivers
PART_LIB_TT = $(PART_DIR)/pic_part_tt.lib

PART_ABSTRACT_INPUTS := $(call stage_inputs,pic_part,abstract,$(FLOW_LOAD_INPUTS) $(FLOW_SCRIPTS)/abstract.tcl)

$(PART_LEF) $(PART_LIB_SS) &: $(PART_DIR)/final.odb $(PART_ABSTRACT_INPUTS)
	$(call flow_stage,pic_part,abstract,$<,abstract_ss,FLOW_CORNER=ss FLOW_SKIP_PORT_DRIVERS=1)

$(PART_LIB_TT): $(PART_DIR)/final.odb $(PART_ABSTRACT_INPUTS)
	$(call flow_stage,pic_part,abstract,$<,abstract_tt,FLOW_CORNER=tt FLOW_SKIP_PORT_DRIVERS=1 FLOW_LIBS="$(CELL_LIBS_TT) $(REGFILE_LIB)")

$(PART_LIB_FF): $(PART_DIR)/final.odb $(PART_ABSTRACT_INPUTS)
	$(call flow_stage,pic_part,abstract,$<,abstract_ff,FLOW_CORNER=ff FLOW_SKIP_PORT_DRIVERS=1 FLOW_LIBS="$(CELL_LIBS_FF) $(REGFILE_LIB)")

views-pic_part: $(PART_LEF) $(PART_LIB_SS) $(PART_LIB_TT) $(PART_LIB_FF)

.PHONY: views-pic_part

-include $(FLOW_ROOT)/pic_top/top.mk
