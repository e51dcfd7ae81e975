TOP_BUILD = $(BUILD_DIR)/pic_top
TOP_FLOW = $(FLOW_ROOT)/pic_top

# Stages as for the partition, but for the scan swap, which here keeps each flop in its placement
# region. The top starts from the partition's abstract and slow view.
$(TOP_BUILD)/1_floorplan.odb: $(NETLIST_pic_top) $(PART_LEF) $(PART_LIB_SS) \
    $(call stage_inputs,pic_top,floorplan,$(SDC_pic_top) constraints/pic_top_common.sdc $(FLOW_LOAD_INPUTS) \
      $(FLOW_SCRIPTS)/floorplan.tcl $(TOP_FLOW)/config.tcl $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/regions.tcl $(PNR_SETTINGS_pic_top) \
      $(filter-out $(CELL_LEFS) $(PART_LEF),$(LEFS_pic_top)))
	$(call flow_stage,pic_top,floorplan)

$(TOP_BUILD)/2_power_grid.odb: $(TOP_BUILD)/1_floorplan.odb \
    $(call stage_inputs,pic_top,power_grid,$(FLOW_LOAD_INPUTS) $(FLOW_SCRIPTS)/power_grid.tcl $(TOP_FLOW)/power_grid.tcl)
	$(call flow_stage,pic_top,power_grid,$<)

$(TOP_BUILD)/3_scan_swap.odb: $(TOP_BUILD)/2_power_grid.odb \
    $(call stage_inputs,pic_top,scan_swap,$(FLOW_LOAD_INPUTS) $(FLOW_SCRIPTS)/scan_swap.tcl)
	$(call unchanged_inputs,pic_top,scan_swap) || \
	FLOW_LEVEL=pic_top FLOW_BUILD=$(TOP_BUILD) FLOW_PLATFORM=$(PLATFORM_DIR) FLOW_THREADS=$(FLOW_THREADS) \
	FLOW_LIBS="$(LIBS_pic_top)" FLOW_SDC=$(SDC_pic_top) FLOW_INPUT_DB=$< \
	$(PNR) -log $(TOP_BUILD)/scan_swap.log $(FLOW_SCRIPTS)/scan_swap.tcl
	$(call record_inputs,pic_top,scan_swap)

$(TOP_BUILD)/4_place.odb $(TOP_BUILD)/4_place.def &: $(TOP_BUILD)/3_scan_swap.odb \
    $(call stage_inputs,pic_top,place,$(FLOW_LOAD_INPUTS) $(FLOW_SCRIPTS)/place.tcl $(FLOW_SCRIPTS)/scan_stitch.tcl $(TOP_FLOW)/scan.tcl)
	$(call flow_stage,pic_top,place,$<)

# placement report: slack, area, cell count, where the units lie and a global-route overflow estimate
$(TOP_BUILD)/4_place_report.txt: $(TOP_BUILD)/4_place.odb $(call stage_inputs,pic_top,report,$(TOP_FLOW)/report.tcl)
	FLOW_LEVEL=pic_top FLOW_BUILD=$(TOP_BUILD) FLOW_PLATFORM=$(PLATFORM_DIR) FLOW_THREADS=$(FLOW_THREADS) \
	FLOW_LIBS="$(LIBS_pic_top)" FLOW_SDC=$(SDC_pic_top) FLOW_INPUT_DB=$< FLOW_REPORT=$@ \
	$(PNR) -log $(TOP_BUILD)/report.log $(TOP_FLOW)/report.tcl
	grep -m 1 'GRT-9038' $(TOP_BUILD)/report.log >> $@
	sed -n '/GRT-0096/,/^M7 /p' $(TOP_BUILD)/report.log >> $@

# a small picture of the placed top, from its DEF
$(TOP_BUILD)/4_place.png: $(TOP_BUILD)/4_place.def $(call stage_inputs,pic_top,picture,$(TOP_FLOW)/picture.tcl)
	FLOW_LEFS="$(LEFS_pic_top)" FLOW_PLATFORM=$(PLATFORM_DIR) FLOW_DEF=$< \
	FLOW_IMAGE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) $(TOP_FLOW)/picture.tcl

floorplan-pic_top: $(TOP_BUILD)/1_floorplan.odb
place-pic_top: $(TOP_BUILD)/4_place.odb $(TOP_BUILD)/4_place.png
report-pic_top: $(TOP_BUILD)/4_place_report.txt $(TOP_BUILD)/4_place.png

.PHONY: floorplan-pic_top place-pic_top report-pic_top

# port buffers and the scan enable's tree on the placed top
$(TOP_BUILD)/4_3_buffers.odb $(TOP_BUILD)/4_3_buffers.def &: $(TOP_BUILD)/4_place.odb \
    $(call stage_inputs,pic_top,buffers,$(FLOW_LOAD_INPUTS) $(TOP_FLOW)/buffers.tcl)
	$(call unchanged_inputs,pic_top,buffers) || \
	FLOW_LEVEL=pic_top FLOW_BUILD=$(TOP_BUILD) FLOW_PLATFORM=$(PLATFORM_DIR) FLOW_THREADS=$(FLOW_THREADS) \
	FLOW_LIBS="$(LIBS_pic_top)" FLOW_SDC=$(SDC_pic_top) FLOW_INPUT_DB=$< \
	$(PNR) -log $(TOP_BUILD)/buffers.log $(TOP_FLOW)/buffers.tcl
	$(call record_inputs,pic_top,buffers)

# The top builds its own clock trunk ahead of the register trees, balanced to the insertion that the
# partition's slow view gives, and then routes and repairs with the shared stages.
$(TOP_BUILD)/5_cts.odb $(TOP_BUILD)/5_cts.def &: $(TOP_BUILD)/4_3_buffers.odb $(PART_LIB_SS) \
    $(call stage_inputs,pic_top,cts,$(FLOW_LOAD_INPUTS) $(TOP_FLOW)/clock_tree.tcl $(TOP_FLOW)/cts.tcl $(TOP_FLOW)/clock_check.tcl)
	$(call unchanged_inputs,pic_top,cts) || \
	FLOW_LEVEL=pic_top FLOW_BUILD=$(TOP_BUILD) FLOW_PLATFORM=$(PLATFORM_DIR) FLOW_THREADS=$(FLOW_THREADS) \
	FLOW_LIBS="$(LIBS_pic_top)" FLOW_SDC=$(SDC_pic_top) FLOW_INPUT_DB=$< \
	$(PNR) -log $(TOP_BUILD)/cts.log $(TOP_FLOW)/clock_tree.tcl
	$(call record_inputs,pic_top,cts)

# hold at the fast corner, in a session of its own
FAST_LIBS_pic_top = $(CELL_LIBS_FF) $(REGFILE_LIB) $(QUEUE_RAM_LIB) $(SENSOR_LIB_FF) $(PART_LIB_FF)

$(TOP_BUILD)/5_2_hold.odb: $(TOP_BUILD)/5_cts.odb $(PART_LIB_FF) \
    $(call stage_inputs,pic_top,hold,$(FLOW_LOAD_INPUTS) $(FLOW_SCRIPTS)/hold.tcl $(TOP_FLOW)/hold.tcl $(TOP_FLOW)/clock_check.tcl $(SENSOR_LIB_FF))
	$(call flow_stage,pic_top,hold,$<,hold,FLOW_LIBS="$(FAST_LIBS_pic_top)")

$(TOP_BUILD)/6_route.odb: $(TOP_BUILD)/5_2_hold.odb \
    $(call stage_inputs,pic_top,route,$(FLOW_LOAD_INPUTS) $(FLOW_SCRIPTS)/route.tcl $(TOP_FLOW)/route.tcl)
	$(call flow_stage,pic_top,route,$<)

# ECO on the routed layout, one corner a session, as for the partition
$(TOP_BUILD)/7_1_eco_slow.odb: $(TOP_BUILD)/6_route.odb \
    $(call stage_inputs,pic_top,eco,$(FLOW_LOAD_INPUTS) $(FLOW_SCRIPTS)/eco.tcl $(TOP_FLOW)/eco.tcl)
	$(call flow_stage,pic_top,eco,$<,eco_slow,FLOW_CORNER=ss FLOW_ECO_OUTPUT=7_1_eco_slow \
	  FLOW_ECO_DRC=$(TOP_BUILD)/6_route_drc.rpt)

$(TOP_BUILD)/7_2_eco_fast.odb: $(TOP_BUILD)/7_1_eco_slow.odb $(call stage_stamp,pic_top,eco)
	$(call flow_stage,pic_top,eco,$<,eco_fast,FLOW_CORNER=ff FLOW_ECO_OUTPUT=7_2_eco_fast \
	  FLOW_ECO_DRC=$(TOP_BUILD)/7_1_eco_slow_drc.rpt FLOW_LIBS="$(FAST_LIBS_pic_top)")

# The fast corner's hold buffers can take a slow path's last slack, which that session cannot see.
# Setup at the slow corner is then mended by sizing alone, so that no hold buffer comes out.
$(TOP_BUILD)/7_eco.odb: $(TOP_BUILD)/7_2_eco_fast.odb $(call stage_stamp,pic_top,eco)
	$(call flow_stage,pic_top,eco,$<,eco_setup,FLOW_CORNER=ss FLOW_ECO_OUTPUT=7_eco FLOW_ECO_SIZING_ONLY=1 \
	  FLOW_ECO_DRC=$(TOP_BUILD)/7_2_eco_fast_drc.rpt)

# fill, views and the GDS, with the partition's own layout merged in
$(TOP_BUILD)/final.odb $(TOP_BUILD)/final.def $(TOP_BUILD)/final.v $(TOP_BUILD)/final.gds &: \
    $(TOP_BUILD)/7_eco.odb $(PART_DIR)/final.gds \
    $(call stage_inputs,pic_top,finish,$(FLOW_LOAD_INPUTS) $(TOP_FLOW)/final.tcl $(TOP_FLOW)/finish.tcl $(FLOW_SCRIPTS)/gds_merge.py)
	$(call unchanged_inputs,pic_top,finish) || \
	FLOW_LEVEL=pic_top FLOW_BUILD=$(TOP_BUILD) FLOW_PLATFORM=$(PLATFORM_DIR) FLOW_THREADS=$(FLOW_THREADS) \
	FLOW_LEFS="$(LEFS_pic_top)" FLOW_LIBS="$(LIBS_pic_top)" FLOW_SDC=$(SDC_pic_top) FLOW_INPUT_DB=$< \
	FLOW_BLOCK_GDS=$(PART_DIR)/final.gds $(PNR) -log $(TOP_BUILD)/finish.log $(TOP_FLOW)/final.tcl
	$(call record_inputs,pic_top,finish)

$(TOP_BUILD)/final.png: $(TOP_BUILD)/final.def $(call stage_stamp,pic_top,picture)
	FLOW_LEFS="$(LEFS_pic_top)" FLOW_PLATFORM=$(PLATFORM_DIR) FLOW_DEF=$< \
	FLOW_IMAGE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) $(TOP_FLOW)/picture.tcl

cts-pic_top: $(TOP_BUILD)/5_cts.odb
hold-pic_top: $(TOP_BUILD)/5_2_hold.odb
route-pic_top: $(TOP_BUILD)/6_route.odb
eco-pic_top: $(TOP_BUILD)/7_eco.odb
finish-pic_top: $(TOP_BUILD)/final.gds $(TOP_BUILD)/final.png

.PHONY: cts-pic_top hold-pic_top route-pic_top eco-pic_top finish-pic_top

# feed points of the bumps for sign-off's [power] table; the layout is no prerequisite, so that make
# never rebuilds it for them
bump-sources-pic_top:
	$(PYTHON) $(TOP_FLOW)/bump_sources.py --def $(TOP_BUILD)/final.def --lef $(PART_LEF) \
	  --config $(TOP_FLOW)/config.tcl --out signoff/pic_top.sources.toml

.PHONY: bump-sources-pic_top
