# hand-off views of both levels, written from their finished layouts into one folder

HANDOFF_DIR ?= $(BUILD_DIR)/handoff
HANDOFF_WORK ?= $(BUILD_DIR)/handoff_work
HANDOFF_SCRIPTS := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))/handoff
HANDOFF_TOP = $(BUILD_DIR)/pic_top
HANDOFF_PART = $(BUILD_DIR)/pic_part
HANDOFF_CORNERS = ss tt ff
HANDOFF_MODES = func shift
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SENSOR_VIEWS = $(SENSOR_LEF) $(foreach corner,$(HANDOFF_CORNERS),views/td_sensor_$(corner).lib)

# Nothing here is a prerequisite of the layout's files, so that make never starts the flow from
# here. The inputs are looked for instead, and every view is written again on each call.
HANDOFF_INPUTS = $(addprefix $(HANDOFF_TOP)/,final.odb final.v final.gds) \
	$(addprefix $(HANDOFF_PART)/,final.odb final.v final.gds pic_part.lef) \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_PART)/pic_part_$(corner).lib $(HANDOFF_PART)/final_$(corner).spef) \
	$(SENSOR_VIEWS)

handoff-inputs:
	@missing=0; for file in $(HANDOFF_INPUTS); do \
	  test -f $$file || { echo "ERROR missing hand-off input $$file"; missing=1; }; done; exit $$missing
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)/logs

# each corner's libraries at the top
HANDOFF_LIBS_ss = $(CELL_LIBS_SS) $(REGFILE_LIB) $(QUEUE_RAM_LIB) views/td_sensor_ss.lib $(HANDOFF_PART)/pic_part_ss.lib
HANDOFF_LIBS_tt = $(CELL_LIBS_TT) $(REGFILE_LIB) $(QUEUE_RAM_LIB) views/td_sensor_tt.lib $(HANDOFF_PART)/pic_part_tt.lib
HANDOFF_LIBS_ff = $(CELL_LIBS_FF) $(REGFILE_LIB) $(QUEUE_RAM_LIB) views/td_sensor_ff.lib $(HANDOFF_PART)/pic_part_ff.lib
HANDOFF_PART_LIBS_ss = $(CELL_LIBS_SS) $(REGFILE_LIB)
HANDOFF_LEFS_pic_top = $(TECH_LEF) $(CELL_LEFS) $(REGFILE_LEF) $(QUEUE_RAM_LEF) $(SENSOR_LEF) $(HANDOFF_PART)/pic_part.lef

# one router session: $(call handoff_session,LEVEL,SCRIPT,LOG,LIBS,SDC,ENVIRONMENT)
define handoff_session
FLOW_LEVEL=$(1) FLOW_BUILD=$(BUILD_DIR)/$(1) FLOW_PLATFORM=$(PLATFORM_DIR) FLOW_THREADS=$(FLOW_THREADS) \
FLOW_LEFS="$(LEFS_$(1))" FLOW_LIBS="$(4)" FLOW_SDC=$(5) FLOW_INPUT_DB=$(BUILD_DIR)/$(1)/final.odb HANDOFF_DIR=$(HANDOFF_DIR) $(6) \
$(PNR) -log $(HANDOFF_WORK)/logs/$(3).log $(HANDOFF_SCRIPTS)/$(2).tcl > /dev/null 2>&1 \
  || (tail -5 $(HANDOFF_WORK)/logs/$(3).log; exit 1)
endef

# The top's constraints always set a driving cell on the inputs, which the timing model would count
# into every arc from the clock port, so the model is written from a copy without it.
HANDOFF_MODEL_SDC = $(HANDOFF_WORK)/model/pic_top_func.sdc

$(HANDOFF_MODEL_SDC): constraints/pic_top_func.sdc constraints/pic_top_common.sdc
	@mkdir -p $(@D)
	test "$$(grep -c set_driving_cell constraints/pic_top_common.sdc)" = 1
	sed '/set_driving_cell/d' constraints/pic_top_common.sdc > $(@D)/pic_top_common.sdc
	cp constraints/pic_top_func.sdc $@

# SPEF and timing model of the top, one corner a session, and its abstract at SS
define top_views_rule
handoff-top-$(1): handoff-inputs $(HANDOFF_MODEL_SDC)
	$$(call handoff_session,pic_top,top_views,top_views_$(1),$$(HANDOFF_LIBS_$(1)),$(HANDOFF_MODEL_SDC),FLOW_CORNER=$(1))

.PHONY: handoff-top-$(1)
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call top_views_rule,$(corner))))

# abstracts against their GDS
HANDOFF_TOP_ABSTRACT = $(PYTHON) scripts/check_handoff_abstract.py --gds $(HANDOFF_DIR)/pic_top.gds --cell pic_top \
	--supply-layers M8 M9 --instances pic_part=4 td_sensor=1 --abstract td_sensor=$(SENSOR_LEF) --empty 'fake.*'

handoff-lef: handoff-top-ss handoff-gds handoff-part
	$(HANDOFF_TOP_ABSTRACT) --lef $(HANDOFF_DIR)/pic_top.lef
	$(PYTHON) scripts/check_handoff_abstract.py --lef $(HANDOFF_DIR)/pic_part.lef --gds $(HANDOFF_DIR)/pic_part.gds \
	  --cell pic_part --supply-layers M6 --empty 'fake.*'

# GDS of the top with the sensor's outline, pins and labels in its empty cell
handoff-gds: handoff-inputs
	klayout -b -r $(HANDOFF_SCRIPTS)/sensor_gds.py -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd tech_lef=$(TECH_LEF) \
	  -rd lef=$(SENSOR_LEF) -rd cell=td_sensor -rd gds=$(HANDOFF_TOP)/final.gds -rd out=$(HANDOFF_DIR)/pic_top.gds

# the partition's own views and the sensor's, as the layout and the views folder hold them
handoff-part: handoff-inputs
	cp $(HANDOFF_PART)/final.gds $(HANDOFF_DIR)/pic_part.gds
	cp $(HANDOFF_PART)/pic_part.lef $(HANDOFF_DIR)/pic_part.lef
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(HANDOFF_PART)/pic_part_$$corner.lib $(HANDOFF_DIR)/pic_part_$$corner.lib && \
	  cp $(HANDOFF_PART)/final_$$corner.spef $(HANDOFF_DIR)/pic_part_$$corner.spef && \
	  cp views/td_sensor_$$corner.lib $(HANDOFF_DIR)/td_sensor_$$corner.lib || exit 1; done
	cp $(SENSOR_LEF) $(HANDOFF_DIR)/td_sensor.lef

# netlists with and without the physical-only cells
handoff-netlists: handoff-inputs
	cp $(HANDOFF_TOP)/final.v $(HANDOFF_DIR)/pic_top.v
	cp $(HANDOFF_PART)/final.v $(HANDOFF_DIR)/pic_part.v
	$(call handoff_session,pic_top,netlist,netlist_pic_top,$(HANDOFF_LIBS_ss),$(SDC_pic_top),HANDOFF_OUTPUT=$(HANDOFF_DIR)/pic_top_logic.v)
	$(call handoff_session,pic_part,netlist,netlist_pic_part,$(HANDOFF_PART_LIBS_ss),$(SDC_pic_part),HANDOFF_OUTPUT=$(HANDOFF_DIR)/pic_part_logic.v)
	for level in pic_top pic_part; do \
	  $(PYTHON) scripts/check_handoff_netlist.py --full $(HANDOFF_DIR)/$$level.v --logic $(HANDOFF_DIR)/$${level}_logic.v \
	    --libs $(HANDOFF_LIBS_ss) || exit 1; done

# The top's constraints of each mode, written out as the routed layout reads them at SS, and read
# back beside the flow's own: both must leave the same endpoints unconstrained. The macros' derates
# name the library of the corner, which differs at TT and FF, so any library is put there.
define sdc_rule
handoff-sdc-$(1): handoff-top-ss handoff-netlists
	HANDOFF_LEFS="$$(HANDOFF_LEFS_pic_top)" HANDOFF_LIBS="$$(HANDOFF_LIBS_ss)" HANDOFF_NETLIST=$(HANDOFF_DIR)/pic_top_logic.v \
	  HANDOFF_SPEF=$(HANDOFF_DIR)/pic_top_ss.spef HANDOFF_SDC=constraints/pic_top_$(1).sdc HANDOFF_OUTPUT=$(HANDOFF_DIR)/pic_top_$(1).sdc \
	  $(OPENROAD) $(HANDOFF_SCRIPTS)/write_sdc.tcl > $(HANDOFF_WORK)/logs/write_sdc_$(1).log 2>&1 \
	  || (tail -5 $(HANDOFF_WORK)/logs/write_sdc_$(1).log; exit 1)
	sed -i -E 's|\[get_lib_cells \{[^}/]+/|[get_lib_cells {*/|' $(HANDOFF_DIR)/pic_top_$(1).sdc
	$(PYTHON) scripts/check_handoff_sdc.py --sdc $(HANDOFF_DIR)/pic_top_$(1).sdc --lef $(HANDOFF_DIR)/pic_top.lef --mode $(1)
	$$(call sdc_endpoints,$(1),flow,constraints/pic_top_$(1).sdc)
	$$(call sdc_endpoints,$(1),written,$(HANDOFF_DIR)/pic_top_$(1).sdc)
	@diff $(HANDOFF_WORK)/sdc/flow_$(1).txt $(HANDOFF_WORK)/sdc/written_$(1).txt > $(HANDOFF_WORK)/sdc/$(1).diff \
	  && echo "PASS written $(1) constraints leave the same endpoints unconstrained as the flow's" \
	  || (echo "FAIL written $(1) constraints differ in unconstrained endpoints, see $(HANDOFF_WORK)/sdc/$(1).diff"; exit 1)

.PHONY: handoff-sdc-$(1)
endef

# $(call sdc_endpoints,MODE,NAME,SDC)
define sdc_endpoints
@mkdir -p $(HANDOFF_WORK)/sdc
CHECK_LEFS="$(HANDOFF_LEFS_pic_top)" CHECK_LIBS="$(HANDOFF_LIBS_ss)" CHECK_NETLIST=$(HANDOFF_DIR)/pic_top_logic.v \
  CHECK_SDC=$(3) CHECK_OUTPUT=$(HANDOFF_WORK)/sdc/$(2)_$(1).txt $(OPENROAD) scripts/handoff_sdc_endpoints.tcl \
  > $(HANDOFF_WORK)/logs/sdc_$(2)_$(1).log 2>&1 || (tail -5 $(HANDOFF_WORK)/logs/sdc_$(2)_$(1).log; exit 1)
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call sdc_rule,$(mode))))

# partition budgets from the routed top at SS, with the partition's clock from its own layout
handoff-budgets: handoff-top-ss handoff-part
	$(call handoff_session,pic_part,part_clock,part_clock,$(HANDOFF_PART_LIBS_ss),constraints/pic_part_func.sdc,\
	  HANDOFF_SPEF=$(HANDOFF_PART)/final_ss.spef HANDOFF_OUTPUT=$(HANDOFF_WORK)/part_clock.txt)
	$(call handoff_session,pic_top,budgets,budgets,$(HANDOFF_LIBS_ss),constraints/pic_top_func.sdc,\
	  HANDOFF_CORNER=SS HANDOFF_SPEF=$(HANDOFF_DIR)/pic_top_ss.spef HANDOFF_PART_CLOCK=$(HANDOFF_WORK)/part_clock.txt \
	  HANDOFF_PART_SDC=constraints/pic_part_common.sdc HANDOFF_REPORT=$(HANDOFF_WORK)/budgets.txt \
	  HANDOFF_OUTPUT=$(HANDOFF_DIR)/pic_part_budgets.sdc)
	cat $(HANDOFF_WORK)/budgets.txt
	$(PYTHON) scripts/check_handoff_budgets.py --sdc $(HANDOFF_DIR)/pic_part_budgets.sdc --lef $(HANDOFF_DIR)/pic_part.lef

# Each level's timing model against its routed netlist in the same conditions: ports at zero delay
# from their clock, 5 fF on the outputs and no driving cell, each side in its own session. The model
# may be somewhat pessimistic, never optimistic. The top's resets keep a max-delay exception that
# the model cannot hold, so they are left out.
HANDOFF_LIB_OPTIMISM ?= 5
HANDOFF_LIB_PESSIMISM ?= 25
HANDOFF_LIB_SKIP_pic_top = core_rst_n hresetn
HANDOFF_CLOCKS_pic_top = core_clk 833.3 25 hclk 2500.0 75
HANDOFF_CLOCKS_pic_part = core_clk 833.3 25
HANDOFF_LEFS_pic_part = $(TECH_LEF) $(CELL_LEFS) $(REGFILE_LEF)
HANDOFF_LIBS_pic_top_ss = $(HANDOFF_LIBS_ss)
HANDOFF_LIBS_pic_top_tt = $(HANDOFF_LIBS_tt)
HANDOFF_LIBS_pic_top_ff = $(HANDOFF_LIBS_ff)
HANDOFF_LIBS_pic_part_ss = $(CELL_LIBS_SS) $(REGFILE_LIB)
HANDOFF_LIBS_pic_part_tt = $(CELL_LIBS_TT) $(REGFILE_LIB)
HANDOFF_LIBS_pic_part_ff = $(CELL_LIBS_FF) $(REGFILE_LIB)

# the level's constraints without port delays and drivers
$(HANDOFF_WORK)/ports/%_func.sdc: constraints/%_func.sdc constraints/%_common.sdc
	@mkdir -p $(@D)
	sed -E '/set_driving_cell|set_(input|output)_delay/d' constraints/$*_common.sdc > $(@D)/$*_common.sdc
	cp constraints/$*_func.sdc $@

# $(call port_timing,LEVEL,SIDE,CORNER,LEFS,LIBS,NETLIST,SPEF)
define port_timing
CHECK_TOP=$(1) CHECK_CLOCKS="$(HANDOFF_CLOCKS_$(1))" CHECK_SIDE=$(2) CHECK_LEFS="$(4)" CHECK_LIBS="$(5)" \
  CHECK_SDC=$(HANDOFF_WORK)/ports/$(1)_func.sdc CHECK_NETLIST=$(6) CHECK_SPEF=$(7) \
  CHECK_OUTPUT=$(HANDOFF_WORK)/ports/$(1)_$(2)_$(3).tsv $(OPENROAD) scripts/handoff_port_timing.tcl \
  > $(HANDOFF_WORK)/logs/ports_$(1)_$(2)_$(3).log 2>&1 || (tail -5 $(HANDOFF_WORK)/logs/ports_$(1)_$(2)_$(3).log; exit 1)
endef

# $(call lib_check_rule,LEVEL,CORNER,PREREQUISITES)
define lib_check_rule
handoff-lib-$(1)-$(2): $(3) handoff-lef handoff-netlists $(HANDOFF_WORK)/ports/$(1)_func.sdc
	$$(call port_timing,$(1),model,$(2),$(TECH_LEF) $(HANDOFF_DIR)/$(1).lef,$(HANDOFF_DIR)/$(1)_$(2).lib,$(HANDOFF_DIR)/$(1).v,)
	$$(call port_timing,$(1),layout,$(2),$$(HANDOFF_LEFS_$(1)),$$(HANDOFF_LIBS_$(1)_$(2)),$(HANDOFF_DIR)/$(1)_logic.v,$(HANDOFF_DIR)/$(1)_$(2).spef)
	$(PYTHON) scripts/check_handoff_lib.py --model $(HANDOFF_WORK)/ports/$(1)_model_$(2).tsv \
	  --layout $(HANDOFF_WORK)/ports/$(1)_layout_$(2).tsv --optimism $(HANDOFF_LIB_OPTIMISM) --pessimism $(HANDOFF_LIB_PESSIMISM) \
	  $$(if $$(HANDOFF_LIB_SKIP_$(1)),--skip $$(HANDOFF_LIB_SKIP_$(1))) --corner $(2)

.PHONY: handoff-lib-$(1)-$(2)
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call lib_check_rule,pic_top,$(corner),handoff-top-$(corner))))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call lib_check_rule,pic_part,$(corner),handoff-part)))

handoff: handoff-gds handoff-lef handoff-part handoff-netlists $(addprefix handoff-sdc-,$(HANDOFF_MODES)) \
	handoff-budgets $(foreach level,pic_top pic_part,$(addprefix handoff-lib-$(level)-,$(HANDOFF_CORNERS)))
	@echo "hand-off views in $(HANDOFF_DIR)"

.PHONY: handoff handoff-inputs handoff-lef handoff-gds handoff-part handoff-netlists handoff-budgets

# Bad copies of the views, written from the last hand-off, that each view check must fail on
HANDOFF_FAULTS = $(HANDOFF_WORK)/faults

# $(call handoff_fault,CASE,PATTERN,COMMAND)
define handoff_fault
	@if $(3) > $(HANDOFF_FAULTS)/$(1).log 2>&1; then echo "ERROR the check passed on $(1), see $(HANDOFF_FAULTS)/$(1).log"; exit 1; fi
	@grep -Eq -- '$(2)' $(HANDOFF_FAULTS)/$(1).log || (echo "ERROR the check failed on $(1) without '$(2)'"; exit 1)
	@echo "failed as expected: $(1) ($(2))"
endef

check-faults-handoff:
	$(PYTHON) tests/faults/handoff/make_faults.py --views $(HANDOFF_DIR) --ports $(HANDOFF_WORK)/ports/pic_top_model_ss.tsv \
	  --out $(HANDOFF_FAULTS)
	$(call handoff_fault,no_m8,^FAIL VDD: 0 rectangles on M8,$(HANDOFF_TOP_ABSTRACT) --lef $(HANDOFF_FAULTS)/no_m8.lef)
	$(call handoff_fault,pin_moved,^FAIL [0-9]+ signal pins with a GDS pin shape.*prim_valid,\
	  $(HANDOFF_TOP_ABSTRACT) --lef $(HANDOFF_FAULTS)/pin_moved.lef)
	$(call handoff_fault,outline,^FAIL outline,$(HANDOFF_TOP_ABSTRACT) --lef $(HANDOFF_FAULTS)/outline.lef)
	$(call handoff_fault,optimistic,^FAIL prim_valid setup slack,$(PYTHON) scripts/check_handoff_lib.py \
	  --model $(HANDOFF_FAULTS)/optimistic.tsv --layout $(HANDOFF_WORK)/ports/pic_top_layout_ss.tsv \
	  --optimism $(HANDOFF_LIB_OPTIMISM) --pessimism $(HANDOFF_LIB_PESSIMISM) --skip $(HANDOFF_LIB_SKIP_pic_top) --corner ss)
	$(call handoff_fault,no_table,^ERROR cannot read,$(PYTHON) scripts/check_handoff_lib.py \
	  --model $(HANDOFF_FAULTS)/absent.tsv --layout $(HANDOFF_WORK)/ports/pic_top_layout_ss.tsv \
	  --optimism $(HANDOFF_LIB_OPTIMISM) --pessimism $(HANDOFF_LIB_PESSIMISM) --corner ss)
	$(call handoff_fault,filler,^FAIL [0-9]+ instances .* none without a timing view,$(PYTHON) scripts/check_handoff_netlist.py \
	  --full $(HANDOFF_DIR)/pic_part.v --logic $(HANDOFF_FAULTS)/filler.v --libs $(HANDOFF_PART_LIBS_ss))
	$(call handoff_fault,no_hclk,^FAIL hclk defined once,$(PYTHON) scripts/check_handoff_sdc.py \
	  --sdc $(HANDOFF_FAULTS)/no_hclk.sdc --lef $(HANDOFF_DIR)/pic_top.lef --mode func)
	$(call handoff_fault,no_word_bin,^FAIL word_bin output,$(PYTHON) scripts/check_handoff_budgets.py \
	  --sdc $(HANDOFF_FAULTS)/no_word_bin.sdc --lef $(HANDOFF_DIR)/pic_part.lef)
	$(call handoff_fault,no_net,^ERROR 1 loaded nets without parasitics,$(call port_timing,pic_top,layout,no_net,$(HANDOFF_LEFS_pic_top),\
	  $(HANDOFF_LIBS_ss),$(HANDOFF_DIR)/pic_top_logic.v,$(HANDOFF_FAULTS)/no_net.spef))
	$(call sdc_endpoints,shift,no_scan_in,$(HANDOFF_FAULTS)/no_scan_in.sdc)
	$(call handoff_fault,no_scan_in,^> .*(/SI|/scan_in\[3\])$$,diff $(HANDOFF_WORK)/sdc/flow_shift.txt $(HANDOFF_WORK)/sdc/no_scan_in_shift.txt)
	@echo "PASS every hand-off check failed on its bad input"

.PHONY: check-faults-handoff
