TOP_BUILD = $(BUILD_DIR)/pic_top
TOP_FLOW = $(FLOW_ROOT)/pic_top

# Stages as for the partition, but for the scan swap, which here keeps each flop in its placement
# region. The top starts from the partition's abstract and slow view.
$(TOP_BUILD)/1_floorplan.odb: $(NETLIST_pic_top) $(SDC_pic_top) $(FLOW_SCRIPTS)/load.tcl $(FLOW_SCRIPTS)/floorplan.tcl \
    $(TOP_FLOW)/config.tcl $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/regions.tcl \
    $(filter-out $(CELL_LEFS),$(LEFS_pic_top)) $(PART_LIB_SS)
	$(call flow_stage,pic_top,floorplan)

$(TOP_BUILD)/2_power_grid.odb: $(TOP_BUILD)/1_floorplan.odb $(FLOW_SCRIPTS)/power_grid.tcl $(TOP_FLOW)/power_grid.tcl
	$(call flow_stage,pic_top,power_grid,$<)

$(TOP_BUILD)/3_scan_swap.odb: $(TOP_BUILD)/2_power_grid.odb $(FLOW_SCRIPTS)/load.tcl $(TOP_FLOW)/scan_swap.tcl
	FLOW_LEVEL=pic_top FLOW_BUILD=$(TOP_BUILD) FLOW_PLATFORM=$(PLATFORM_DIR) FLOW_THREADS=$(FLOW_THREADS) \
	FLOW_LIBS="$(LIBS_pic_top)" FLOW_SDC=$(SDC_pic_top) FLOW_INPUT_DB=$< \
	$(PNR) -log $(TOP_BUILD)/scan_swap.log $(TOP_FLOW)/scan_swap.tcl

$(TOP_BUILD)/4_place.odb $(TOP_BUILD)/4_place.def &: $(TOP_BUILD)/3_scan_swap.odb $(FLOW_SCRIPTS)/place.tcl \
    $(FLOW_SCRIPTS)/scan_stitch.tcl $(TOP_FLOW)/scan.tcl
	$(call flow_stage,pic_top,place,$<)

# placement report: slack, area, cell count, where the units lie and a global-route overflow estimate
$(TOP_BUILD)/4_place_report.txt: $(TOP_BUILD)/4_place.odb $(TOP_FLOW)/report.tcl
	FLOW_LEVEL=pic_top FLOW_BUILD=$(TOP_BUILD) FLOW_PLATFORM=$(PLATFORM_DIR) FLOW_THREADS=$(FLOW_THREADS) \
	FLOW_LIBS="$(LIBS_pic_top)" FLOW_SDC=$(SDC_pic_top) FLOW_INPUT_DB=$< FLOW_REPORT=$@ \
	$(PNR) -log $(TOP_BUILD)/report.log $(TOP_FLOW)/report.tcl
	grep -m 1 'GRT-9038' $(TOP_BUILD)/report.log >> $@
	sed -n '/GRT-0096/,/^M7 /p' $(TOP_BUILD)/report.log >> $@

# a small picture of the placed top, from its DEF
$(TOP_BUILD)/4_place.png: $(TOP_BUILD)/4_place.def $(TOP_FLOW)/picture.tcl
	FLOW_LEFS="$(LEFS_pic_top)" FLOW_PLATFORM=$(PLATFORM_DIR) FLOW_DEF=$< \
	FLOW_IMAGE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) $(TOP_FLOW)/picture.tcl

floorplan-pic_top: $(TOP_BUILD)/1_floorplan.odb
place-pic_top: $(TOP_BUILD)/4_place.odb $(TOP_BUILD)/4_place.png
report-pic_top: $(TOP_BUILD)/4_place_report.txt $(TOP_BUILD)/4_place.png

.PHONY: floorplan-pic_top place-pic_top report-pic_top
