# project checks of what sign-off does not measure; included after the flow's make include

CHECK_DIR = $(BUILD_DIR)/checks
SIGNOFF_OUT = $(BUILD_DIR)/signoff
PYTHON ?= python3
ASAP7_MODELS ?= $(PLATFORM_DIR)/verilog/stdcell

# Sign-off run folders of each level (layout/, parasitics/, ir/). The netlist and the parasitics of
# a level must come from one run, because its export renames nets of the flow's database.
CHECK_RUN_pic_part ?= $(SIGNOFF_OUT)/pic_part
CHECK_RUN_pic_top ?= $(SIGNOFF_OUT)/pic_top
IR_RUN_pic_part ?= $(CHECK_RUN_pic_part)
IR_RUN_pic_top ?= $(CHECK_RUN_pic_top)

# Layout stage of the flat checks: the sign-off runs' netlists and extracted parasitics once the
# top has one, else the placed netlists with parasitics estimated from placement and ideal clocks.
CHECK_STAGE ?= $(if $(wildcard $(CHECK_RUN_pic_top)/layout/final.v),signoff,placed)
SIGNOFF_SPEF_ss ?= SS
SIGNOFF_SPEF_ff ?= FF

ifeq ($(CHECK_STAGE),signoff)
CHECK_NETLIST_pic_part = $(CHECK_RUN_pic_part)/layout/final.v
CHECK_NETLIST_pic_top = $(CHECK_RUN_pic_top)/layout/final.v
CHECK_DEF_pic_part = $(CHECK_RUN_pic_part)/layout/final.def
CHECK_DEF_pic_top = $(CHECK_RUN_pic_top)/layout/final.def
check_spef = $(CHECK_RUN_$(1))/parasitics/$(SIGNOFF_SPEF_$(2)).spef
CHECK_PARASITICS = extracted by sign-off
CHECK_PROPAGATED = 1
check_reference_sdc = $(CHECK_RUN_pic_top)/timing/$(1)/$(SIGNOFF_SPEF_$(2))/effective.sdc
else
CHECK_NETLIST_pic_part = $(BUILD_DIR)/pic_part/4_place.v
CHECK_NETLIST_pic_top = $(BUILD_DIR)/pic_top/4_place.v
CHECK_DEF_pic_part = $(BUILD_DIR)/pic_part/4_place.def
CHECK_DEF_pic_top = $(BUILD_DIR)/pic_top/4_place.def
check_spef = $(CHECK_DIR)/estimated/$(1).spef
CHECK_PARASITICS = estimated from placement
CHECK_PROPAGATED = 0
endif

CHECK_LIBS_ss = $(CELL_LIBS_SS) $(REGFILE_LIB) $(QUEUE_RAM_LIB) $(SENSOR_LIB)
CHECK_LIBS_ff = $(CELL_LIBS_FF) $(REGFILE_LIB) $(QUEUE_RAM_LIB) $(SENSOR_LIB_FF)
CHECK_LEFS_pic_part = $(LEFS_pic_part)
CHECK_LEFS_pic_top = $(CELL_LEFS) $(REGFILE_LEF) $(QUEUE_RAM_LEF) $(SENSOR_LEF) $(PART_LEF)

# placement-based parasitics of a level
define estimate_rule
$(CHECK_DIR)/estimated/$(1).spef: $(CHECK_DEF_$(1)) scripts/estimate_parasitics.tcl
	@mkdir -p $$(@D)
	CHECK_PLATFORM=$(PLATFORM_DIR) CHECK_LEFS="$(CHECK_LEFS_$(1))" CHECK_DEF=$(CHECK_DEF_$(1)) CHECK_SPEF=$$@ \
	CHECK_LIBS="$(CELL_LIBS_SS) $(REGFILE_LIB) $(2)" \
	$(OPENROAD) scripts/estimate_parasitics.tcl > $$(@D)/$(1).log 2>&1 || (tail -5 $$(@D)/$(1).log; exit 1)
endef
$(eval $(call estimate_rule,pic_part,))
$(eval $(call estimate_rule,pic_top,$(QUEUE_RAM_LIB) $(SENSOR_LIB) $(PART_LIB_SS)))

ESTIMATES = $(if $(filter placed,$(CHECK_STAGE)),$(CHECK_DIR)/estimated/pic_part.spef $(CHECK_DIR)/estimated/pic_top.spef)

# one timing session for each level pair, mode and corner: $(call flat_session,SCRIPT,MODE,CORNER,CHECKS,LOG)
CHECK_SDC_func ?= constraints/pic_top_func.sdc
CHECK_SDC_shift ?= constraints/pic_top_shift.sdc

define flat_session
mkdir -p $(dir $(5))
CHECK_CORNER=$(3) CHECK_LIBS="$(CHECK_LIBS_$(3))" CHECK_MODE=$(2) CHECK_CHECKS="$(4)" \
CHECK_SDC=$(CHECK_SDC_$(2)) CHECK_LOG_DIR=$(dir $(5)) CHECK_PARASITICS="$(CHECK_PARASITICS)" CHECK_PROPAGATED=$(CHECK_PROPAGATED) \
CHECK_PART_NETLIST=$(CHECK_NETLIST_pic_part) CHECK_TOP_NETLIST=$(CHECK_NETLIST_pic_top) \
CHECK_PART_SPEF=$(call check_spef,pic_part,$(3)) CHECK_TOP_SPEF=$(call check_spef,pic_top,$(3)) \
$(if $(check_reference_sdc),CHECK_REFERENCE_SDC=$(call check_reference_sdc,$(2),$(3))) \
$(PNR) $(1) > $(5) 2>&1; status=$$?; grep -E '^(PASS|FAIL|ERROR|Error|note:)|\[ERROR|worst slack|failed$$' $(5); \
test $$status -ne 0 || grep -q ' 0 failed$$' $(5) || (echo "ERROR no verdict in $(5)"; exit 1); exit $$status
endef

FLAT_RUNS = func_ss func_ff shift_ss shift_ff
flat_checks_ss = setup hold
flat_checks_ff = hold

$(addprefix $(CHECK_DIR)/flat/,$(addsuffix .log,$(FLAT_RUNS))): $(CHECK_DIR)/flat/%.log: $(ESTIMATES) FORCE
	$(call flat_session,scripts/flat_timing.tcl,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(flat_checks_$(word 2,$(subst _, ,$*))),$@)

check-flat-timing-pic_top: $(addprefix $(CHECK_DIR)/flat/,$(addsuffix .log,$(FLAT_RUNS)))

$(CHECK_DIR)/clock/%.log: $(ESTIMATES) FORCE
	$(call flat_session,scripts/clock_tree.tcl,func,$*,,$@)

check-clock-tree-pic_top: $(CHECK_DIR)/clock/ss.log $(CHECK_DIR)/clock/ff.log

# each stage of the droop stall, setup and hold at both corners
$(CHECK_DIR)/droop/%.log: $(ESTIMATES) FORCE
	$(call flat_session,scripts/droop_path.tcl,func,$*,setup hold,$@)

check-droop-path-pic_top: $(CHECK_DIR)/droop/ss.log $(CHECK_DIR)/droop/ff.log

.PHONY: check-droop-path-pic_top

# static IR drop from the sign-off run's voltage files, at its power corner
IR_LIBERTY ?= $(PLATFORM_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

# the sensor is looked up in the netlist of the run that solved the grid
IR_FILES_pic_part ?= $(IR_RUN_pic_part)/ir
IR_FILES_pic_top ?= $(IR_RUN_pic_top)/ir
IR_NETLIST_pic_top ?= $(IR_RUN_pic_top)/layout/final.v

IR_LIMIT_TOP = 2.0
IR_LIMIT_SENSOR = 1.0
IR_LIMIT_TOTAL = 3.0

check-ir-sensor-pic_top:
	$(PYTHON) scripts/ir_sensor.py --ir $(IR_FILES_pic_top) --netlist $(IR_NETLIST_pic_top) \
	  --liberty $(IR_LIBERTY) --limit $(IR_LIMIT_SENSOR)

check-ir-total-pic_top:
	$(PYTHON) scripts/ir_total.py --part-ir $(IR_FILES_pic_part) --top-ir $(IR_FILES_pic_top) \
	  --liberty $(IR_LIBERTY) --limit $(IR_LIMIT_TOTAL)

# The top's static IR drop on the flow's final layout with every macro at the specification's power.
# It stands in for the sign-off IR item, which takes the memories' power from their Liberty and
# cannot be given the specification's figures. OpenROAD solves it from the DEF, because the router's
# own solver spreads a partition's current over all its pin nodes, where sign-off draws it at the
# nodes nearest the partition's centre (IR comparison run record). Run on this script, the router
# still fails the comparison with sign-off's solve (router steps run record). The layout is no
# prerequisite, so that make never rebuilds it.
IR_GRID_DIR ?= $(CHECK_DIR)/ir_grid
IR_GRID_DEF ?= $(BUILD_DIR)/pic_top/final.def
IR_GRID_NETLIST ?= $(BUILD_DIR)/pic_top/final.v
IR_GRID_SOURCES ?= signoff/pic_top.sources.toml
IR_GRID_NETS ?= VDD VSS
IR_MACRO_MW ?= fakeregfile_128x64=1.5 fakeram7_64x256=3.0 td_sensor=0.5
IR_PARTITION_MW ?=
IR_PARTITION_REPORT ?=

ir-grid-pic_top:
	@mkdir -p $(IR_GRID_DIR)
	rm -f $(IR_GRID_DIR)/grid.log $(addprefix $(IR_GRID_DIR)/,$(addsuffix .voltage.csv,$(IR_GRID_NETS)))
	$(PYTHON) scripts/ir_grid.py inputs --top-power $(IR_RUN_pic_top)/power/instances.tsv \
	  --part-power $(IR_RUN_pic_part)/power/instances.tsv $(if $(strip $(IR_MACRO_MW)),--macro-mw $(IR_MACRO_MW)) \
	  $(if $(IR_PARTITION_MW),--partition-mw $(IR_PARTITION_MW)) $(if $(IR_PARTITION_REPORT),--partition-report $(IR_PARTITION_REPORT)) \
	  --sources $(IR_GRID_SOURCES) \
	  --liberty $(IR_LIBERTY) --nets $(IR_GRID_NETS) --out $(IR_GRID_DIR)/inputs
	IR_GRID_PLATFORM=$(PLATFORM_DIR) IR_GRID_LEFS="$(CHECK_LEFS_pic_top)" IR_GRID_DEF=$(IR_GRID_DEF) \
	  IR_GRID_INPUTS=$(IR_GRID_DIR)/inputs IR_GRID_OUT=$(IR_GRID_DIR) \
	  $(OPENROAD) -threads $(FLOW_THREADS) -log $(IR_GRID_DIR)/grid.log scripts/ir_grid.tcl > /dev/null 2>&1 \
	  || (tail -5 $(IR_GRID_DIR)/grid.log; exit 1)

check-ir-grid-pic_top: ir-grid-pic_top
	$(PYTHON) scripts/ir_grid.py report --ir $(IR_GRID_DIR) --power $(IR_GRID_DIR)/inputs/power.tsv \
	  --log $(IR_GRID_DIR)/grid.log --liberty $(IR_LIBERTY) --nets $(IR_GRID_NETS) --limit $(IR_LIMIT_TOP)

# The own solve with the sign-off run's powers, each partition at its own run's figure as sign-off
# counts it, against that run's solve of the same layout and feed points. The own solve stands in
# only while the two agree.
IR_COMPARE_DIR ?= $(CHECK_DIR)/ir_compare
IR_COMPARE_TOLERANCE = 10

ir-compare-pic_top:
	$(MAKE) --no-print-directory ir-grid-pic_top IR_GRID_DIR=$(IR_COMPARE_DIR) IR_MACRO_MW= \
	  IR_PARTITION_REPORT=$(IR_RUN_pic_part)/report.json

check-ir-compare-pic_top: ir-compare-pic_top
	$(PYTHON) scripts/ir_grid.py compare --ir $(IR_COMPARE_DIR) --signoff-ir $(IR_FILES_pic_top) \
	  --liberty $(IR_LIBERTY) --nets $(IR_GRID_NETS) --tolerance $(IR_COMPARE_TOLERANCE)

check-ir-sensor-grid-pic_top: ir-grid-pic_top
	$(PYTHON) scripts/ir_sensor.py --ir $(IR_GRID_DIR) --netlist $(IR_GRID_NETLIST) \
	  --liberty $(IR_LIBERTY) --limit $(IR_LIMIT_SENSOR)

check-ir-total-grid-pic_top: ir-grid-pic_top
	$(PYTHON) scripts/ir_total.py --part-ir $(IR_FILES_pic_part) --top-ir $(IR_GRID_DIR) \
	  --liberty $(IR_LIBERTY) --limit $(IR_LIMIT_TOTAL)

# Bad inputs that a check must fail on, each with its own message, and good inputs that it must
# pass where a fault alone should make the difference: $(call expect_fault,TARGET,LOG,PATTERN,VARIABLES)
define expect_fault
@mkdir -p $(dir $(2))
@if $(MAKE) --no-print-directory $(1) $(4) > $(2) 2>&1; then echo "ERROR $(1) passed, see $(2)"; exit 1; fi
@grep -Eq -- '$(strip $(3))' $(2) || (echo "ERROR $(1) failed without '$(strip $(3))', see $(2)"; exit 1)
@echo "failed as expected: $(notdir $(2)) ($(strip $(3)))"
endef

# bad inputs written at run time, each by its generator under tests/faults
FAULT_INPUTS = $(CHECK_DIR)/faults/inputs

FLAT_FAULTS = tests/faults/flat
FLAT_FAULT_RUNS = $(FAULT_INPUTS)/flat
flat_fault_run = CHECK_STAGE=signoff CHECK_RUN_pic_part=$(FLAT_FAULT_RUNS)/part CHECK_RUN_pic_top=$(FLAT_FAULT_RUNS)/$(1) \
	CHECK_SDC_func=$(FLAT_FAULTS)/pic_top.sdc CHECK_DIR=$(CHECK_DIR)/faults/$(1)

check-faults-flat:
	$(PYTHON) $(FLAT_FAULTS)/make_netlists.py --out $(FLAT_FAULT_RUNS)
	$(call expect_fault,$(CHECK_DIR)/faults/top/flat/func_ss.log,$(CHECK_DIR)/faults/flat_top.log,\
	  ss setup: worst slack -[0-9.]+ ps.*FAIL,$(call flat_fault_run,top))
	$(call expect_fault,$(CHECK_DIR)/faults/top/clock/ss.log,$(CHECK_DIR)/faults/clock_top.log,\
	  FAIL insertion delay,$(call flat_fault_run,top))
	$(call expect_fault,$(CHECK_DIR)/faults/top_renamed/flat/func_ss.log,$(CHECK_DIR)/faults/flat_renamed.log,\
	  does not match the netlist,$(call flat_fault_run,top_renamed))
	$(call expect_fault,$(CHECK_DIR)/faults/top_unannotated/flat/func_ss.log,$(CHECK_DIR)/faults/flat_unannotated.log,\
	  loaded nets without parasitics,$(call flat_fault_run,top_unannotated))
	$(call expect_fault,$(CHECK_DIR)/faults/top_missing/flat/func_ff.log,$(CHECK_DIR)/faults/flat_missing.log,\
	  ERROR missing input,$(call flat_fault_run,top_missing))
	$(call expect_fault,$(CHECK_DIR)/faults/top_boxed/flat/func_ss.log,$(CHECK_DIR)/faults/flat_boxed.log,\
	  ERROR cells without a timing view,$(call flat_fault_run,top_boxed))
	$(call expect_fault,$(CHECK_DIR)/faults/top_unreferenced/flat/func_ss.log,$(CHECK_DIR)/faults/flat_unreferenced.log,\
	  ERROR the reference register .* is not in the netlist,$(call flat_fault_run,top_unreferenced))

IR_FAULTS = tests/faults/ir
ir_fault_run = IR_FILES_pic_part=$(IR_FAULTS)/$(1) IR_FILES_pic_top=$(IR_FAULTS)/$(2) IR_NETLIST_pic_top=$(IR_FAULTS)/pic_top.v

check-faults-ir:
	$(call expect_fault,check-ir-sensor-pic_top,$(CHECK_DIR)/faults/ir_sensor_drop.log,\
	  sensor ir drop: 1 failed,$(call ir_fault_run,part,top_drop))
	$(call expect_fault,check-ir-sensor-pic_top,$(CHECK_DIR)/faults/ir_sensor_format.log,\
	  ERROR .*unknown format,$(call ir_fault_run,part,top_format))
	$(call expect_fault,check-ir-sensor-pic_top,$(CHECK_DIR)/faults/ir_sensor_garbled.log,\
	  ERROR .*not a number,$(call ir_fault_run,part,top_garbled))
	$(call expect_fault,check-ir-sensor-pic_top,$(CHECK_DIR)/faults/ir_sensor_no_row.log,\
	  ERROR .*no row for u_sensor,$(call ir_fault_run,part,part))
	$(call expect_fault,check-ir-sensor-pic_top,$(CHECK_DIR)/faults/ir_sensor_missing.log,\
	  ERROR no folder,$(call ir_fault_run,part,top_absent))
	$(call expect_fault,check-ir-total-pic_top,$(CHECK_DIR)/faults/ir_total_drop.log,\
	  ir drop over both levels: 1 failed,$(call ir_fault_run,part_drop,top_drop))
	$(call expect_fault,check-ir-total-pic_top,$(CHECK_DIR)/faults/ir_total_garbled.log,\
	  ERROR .*not a number,$(call ir_fault_run,part,top_garbled))
	$(MAKE) --no-print-directory check-ir-total-pic_top $(call ir_fault_run,part,top_drop) > $(CHECK_DIR)/faults/ir_total_good.log 2>&1 \
	  || (tail -5 $(CHECK_DIR)/faults/ir_total_good.log; exit 1)
	@grep -q 'ir drop over both levels: 0 failed' $(CHECK_DIR)/faults/ir_total_good.log && echo "passed as expected: ir_total_good.log"

IR_GRID_FAULTS = $(FAULT_INPUTS)/ir_grid
ir_grid_fault_run = IR_GRID_SOURCES=$(IR_GRID_FAULTS)/$(1).toml IR_GRID_DIR=$(CHECK_DIR)/faults/ir_grid_$(1)

check-faults-ir-grid:
	$(PYTHON) tests/faults/ir_grid/make_sources.py --sources $(IR_GRID_SOURCES) --out $(IR_GRID_FAULTS)
	$(call expect_fault,check-ir-grid-pic_top,$(CHECK_DIR)/faults/ir_grid_one_bump.log,\
	  ^VDD .* FAIL$$,$(call ir_grid_fault_run,one_bump))
	$(call expect_fault,check-ir-grid-pic_top,$(CHECK_DIR)/faults/ir_grid_off_strap.log,\
	  ERROR [0-9]+ of [0-9]+ VDD feed points off the M9 straps,$(call ir_grid_fault_run,off_strap))

# The comparison alone, on small voltage files: a worst point elsewhere, a drop far below
# sign-off's, and a close pair that must pass.
IR_COMPARE_FAULTS = tests/faults/ir_grid/compare
ir_compare_fault = $(PYTHON) scripts/ir_grid.py compare --ir $(IR_COMPARE_FAULTS)/$(1) --signoff-ir $(IR_COMPARE_FAULTS)/signoff \
	--liberty $(IR_LIBERTY) --tolerance $(IR_COMPARE_TOLERANCE)

check-faults-ir-compare:
	@mkdir -p $(CHECK_DIR)/faults
	@if $(call ir_compare_fault,own_far) > $(CHECK_DIR)/faults/ir_compare_far.log 2>&1; then echo "ERROR the comparison passed a worst point 266 um away"; exit 1; fi
	@grep -Eq '^VDD .* 266\.1 um  FAIL$$' $(CHECK_DIR)/faults/ir_compare_far.log && echo "failed as expected: ir_compare_far.log"
	@if $(call ir_compare_fault,own_low) > $(CHECK_DIR)/faults/ir_compare_low.log 2>&1; then echo "ERROR the comparison passed a drop 86% low"; exit 1; fi
	@grep -Eq '^VDD .* -86\.1%  0\.0 um  FAIL$$' $(CHECK_DIR)/faults/ir_compare_low.log && echo "failed as expected: ir_compare_low.log"
	$(call ir_compare_fault,own_close) > $(CHECK_DIR)/faults/ir_compare_close.log 2>&1 || (cat $(CHECK_DIR)/faults/ir_compare_close.log; exit 1)
	@grep -q 'own solve against sign-off: 0 failed' $(CHECK_DIR)/faults/ir_compare_close.log && echo "passed as expected: ir_compare_close.log"

check-vt-mix-pic_part:
	$(PYTHON) scripts/vt_mix.py --limit 35 --part $(CHECK_NETLIST_pic_part)

check-vt-mix-pic_top:
	$(PYTHON) scripts/vt_mix.py --limit 35 --part $(CHECK_NETLIST_pic_part) --top $(CHECK_NETLIST_pic_top)

# the flow's floorplan checker on the final DEF, then what it leaves out
define floorplan_rule
check-floorplan-final-$(1):
	FLOW_LEVEL=$(1) FLOW_LEFS="$(CHECK_LEFS_$(1))" FLOW_PLATFORM=$(PLATFORM_DIR) FLOW_DEF=$(CHECK_DEF_$(1)) \
	  $(PNR) $(FLOW_ROOT)/check_floorplan.tcl
	CHECK_LEVEL=$(1) CHECK_LEFS="$(CHECK_LEFS_$(1))" CHECK_PLATFORM=$(PLATFORM_DIR) CHECK_DEF=$(CHECK_DEF_$(1)) \
	  CHECK_PART_DEF=$(CHECK_DEF_pic_part) CHECK_ALLOW_UNROUTED=$(if $(filter placed,$(CHECK_STAGE)),1,0) \
	  $(PNR) scripts/floorplan_final.tcl
endef
$(foreach level,pic_part pic_top,$(eval $(call floorplan_rule,$(level))))

# four-state idle run of the top, on the RTL and on the final netlist
XPROP_MODELS = tb/pic_tb_sensor_pkg.sv tb/pic_tb_regfile_pkg.sv sim/fakeram7_64x256.sv sim/fakeregfile_128x64.sv sim/td_sensor.sv
XPROP_RTL ?= $(RTL_pic_top)

check-xprop-rtl-pic_top:
	@test -n "$(SIM_BENCH)" || (echo "ERROR SIM_BENCH is not set" >&2; exit 1)
	@mkdir -p $(CHECK_DIR)/xprop
	$(SIM_BENCH) xprop_tb $(XPROP_RTL) $(XPROP_MODELS) sim/ICGx1_ASAP7_75t_L.sv scripts/xprop/xprop_tb.sv \
	  > $(CHECK_DIR)/xprop/rtl.log 2>&1 || (tail -5 $(CHECK_DIR)/xprop/rtl.log; exit 1)
	@grep -q '^xprop: PASS' $(CHECK_DIR)/xprop/rtl.log && tail -1 $(CHECK_DIR)/xprop/rtl.log

# gate-level runs take the kit's cell models, with LVT and SLVT copies written at run time
CELL_MODELS = $(CHECK_DIR)/cells/cells.f
$(CELL_MODELS): scripts/scan_shift/cell_models.py
	$(PYTHON) scripts/scan_shift/cell_models.py --kit $(ASAP7_MODELS) --out $(@D)
GATE_FILES = $(shell cat $(CELL_MODELS) 2>/dev/null) scripts/scan_shift/tapcell.v $(XPROP_MODELS)

check-xprop-netlist-pic_top: $(CELL_MODELS)
	@test -n "$(SIM_GATE)" || (echo "ERROR SIM_GATE is not set" >&2; exit 1)
	@mkdir -p $(CHECK_DIR)/xprop
	$(SIM_GATE) xprop_tb $(GATE_FILES) $(CHECK_NETLIST_pic_part) $(CHECK_NETLIST_pic_top) scripts/xprop/xprop_tb.sv \
	  > $(CHECK_DIR)/xprop/netlist.log 2>&1 || (tail -5 $(CHECK_DIR)/xprop/netlist.log; exit 1)
	@grep -q '^xprop: PASS' $(CHECK_DIR)/xprop/netlist.log && tail -1 $(CHECK_DIR)/xprop/netlist.log

# scan shift through every chain; lengths and inversions are traced from the netlist
SCAN_TOP_pic_part = scan_part_tb
SCAN_TOP_pic_top = scan_top_tb
SCAN_CHAINS_pic_part = 8
SCAN_CHAINS_pic_top = 9
SCAN_NETLISTS_pic_part = $(CHECK_NETLIST_pic_part)
SCAN_NETLISTS_pic_top = $(CHECK_NETLIST_pic_part) $(CHECK_NETLIST_pic_top)
SCAN_TRACE_pic_top = --block $(CHECK_DIR)/scan/pic_part/chains.json --block-copies 4

$(CHECK_DIR)/scan/%/chains.json: FORCE
	@mkdir -p $(@D)
	$(PYTHON) scripts/scan_shift/chains.py --netlist $(CHECK_NETLIST_$*) --top $* --chains $(SCAN_CHAINS_$*) \
	  $(SCAN_TRACE_$*) --json $@ --plusargs $(@D)/plusargs.txt

$(CHECK_DIR)/scan/pic_top/chains.json: $(CHECK_DIR)/scan/pic_part/chains.json

define scan_rule
check-scan-$(1): $(CHECK_DIR)/scan/$(1)/chains.json $(CELL_MODELS)
	@test -n "$$(SIM_GATE)" || (echo "ERROR SIM_GATE is not set" >&2; exit 1)
	$$(SIM_GATE) $(SCAN_TOP_$(1)) $$(GATE_FILES) $(SCAN_NETLISTS_$(1)) scripts/scan_shift/scan_shift_tb.sv \
	  $$$$(cat $(CHECK_DIR)/scan/$(1)/plusargs.txt) > $(CHECK_DIR)/scan/$(1)/sim.log 2>&1 \
	  || (tail -12 $(CHECK_DIR)/scan/$(1)/sim.log; exit 1)
	@grep '^scan: ' $(CHECK_DIR)/scan/$(1)/sim.log
	@grep -q '^scan: PASS' $(CHECK_DIR)/scan/$(1)/sim.log
endef
$(foreach level,pic_part pic_top,$(eval $(call scan_rule,$(level))))

# The top testbench's droop test on the final netlists of both levels, against the limit of the
# specification (Droop stall). The simulator's exit status is kept beside its log, so that a failed
# build or run is judged with the log and not skipped.
DROOP_LATENCY_LIMIT = 4
DROOP_LANES = 8
DROOP_NETLIST_DIR ?= $(CHECK_DIR)/droop_netlist
DROOP_NETLIST_WALL ?= 1800
DROOP_NETLIST_SIM ?= droop-netlist-sim

# The test ends near 2.5 us. The bench's own watchdog of 200 us would hold a stuck netlist for
# about half an hour, so it is cut to 20 us here.
DROOP_NETLIST_PLUSARGS ?= +test=droop +watchdog_us=20 +droop_lanes
DROOP_BENCH = $(call json,pic_top,["bench"]["files"])
# lane probes, and the escaped gate names of the partition's netlist for them
DROOP_PROBES ?= tb/pic_top_lane_probe.sv
DROOP_NETLIST_DEFINES = +define+PIC_TB_PART_NETLIST

droop-netlist-sim: $(CELL_MODELS)
	@test -n "$(SIM_GATE)" || (echo "ERROR SIM_GATE is not set" >&2; exit 1)
	@mkdir -p $(DROOP_NETLIST_DIR)
	@rm -f $(DROOP_NETLIST_DIR)/sim.log $(DROOP_NETLIST_DIR)/status
	@grep -q '^module pic_part\b' $(CHECK_NETLIST_pic_part) \
	  || (echo "ERROR no module pic_part in $(CHECK_NETLIST_pic_part)"; exit 1)
	@test "$$(grep -cE '^ *pic_part +u_part[0-3] ' $(CHECK_NETLIST_pic_top))" = 4 \
	  || (echo "ERROR $(CHECK_NETLIST_pic_top) does not place pic_part as u_part0 to u_part3"; exit 1)
	timeout $(DROOP_NETLIST_WALL) $(SIM_GATE) $(BENCH_TOP_pic_top) $(GATE_FILES) $(CHECK_NETLIST_pic_part) $(CHECK_NETLIST_pic_top) \
	  $(DROOP_NETLIST_DEFINES) $(DROOP_BENCH) $(DROOP_PROBES) $(DROOP_NETLIST_PLUSARGS) > $(DROOP_NETLIST_DIR)/sim.log 2>&1; \
	  echo $$? > $(DROOP_NETLIST_DIR)/status

check-droop-netlist-pic_top: $(DROOP_NETLIST_SIM)
	@$(PYTHON) scripts/droop_netlist.py --log $(DROOP_NETLIST_DIR)/sim.log --status $(DROOP_NETLIST_DIR)/status \
	  --limit $(DROOP_LATENCY_LIMIT) --wall $(DROOP_NETLIST_WALL) --lanes $(DROOP_LANES)

# the same test on the RTL, with the lane probes
DROOP_LANES_DIR ?= $(CHECK_DIR)/droop_lanes
DROOP_LANES_RTL ?= $(RTL_pic_top)
DROOP_LANES_PLUSARGS ?= +test=droop +droop_lanes

droop-lanes-sim:
	@test -n "$(SIM_BENCH)" || (echo "ERROR SIM_BENCH is not set" >&2; exit 1)
	@mkdir -p $(DROOP_LANES_DIR)
	@rm -f $(DROOP_LANES_DIR)/sim.log $(DROOP_LANES_DIR)/status
	timeout $(DROOP_NETLIST_WALL) $(SIM_BENCH) $(BENCH_TOP_pic_top) tb/pic_tb_sensor_pkg.sv tb/pic_tb_regfile_pkg.sv $(DROOP_LANES_RTL) $(wildcard sim/*.sv) \
	  $(DROOP_BENCH) $(DROOP_PROBES) $(DROOP_LANES_PLUSARGS) > $(DROOP_LANES_DIR)/sim.log 2>&1; echo $$? > $(DROOP_LANES_DIR)/status

check-droop-lanes-pic_top: droop-lanes-sim
	@$(PYTHON) scripts/droop_netlist.py --log $(DROOP_LANES_DIR)/sim.log --status $(DROOP_LANES_DIR)/status \
	  --limit $(DROOP_LATENCY_LIMIT) --wall $(DROOP_NETLIST_WALL) --lanes $(DROOP_LANES) --subject "the RTL"

# Bad inputs that the scan, Vt mix, four-state and floorplan checks must fail on. The partition's
# own layout is read where a fault needs it, and is never a make prerequisite here, because a
# prerequisite would let make rebuild it.
FAULT_LAYOUT_DIR = $(BUILD_DIR)/pic_part

SCAN_FAULTS = $(FAULT_INPUTS)/scan
scan_fault_run = CHECK_NETLIST_pic_part=$(SCAN_FAULTS)/$(1) CHECK_NETLIST_pic_top=$(SCAN_FAULTS)/$(2) \
	CHECK_DIR=$(CHECK_DIR)/faults/scan_$(3) CELL_MODELS=$(CELL_MODELS)

check-faults-scan:
	$(PYTHON) tests/faults/scan/make_netlist.py --top-rtl rtl/pic_top.sv --out $(SCAN_FAULTS)
	$(call expect_fault,check-scan-pic_part,$(CHECK_DIR)/faults/scan_part.log,\
	  scan: chain 5: [0-9]+ of 64 bits wrong,$(call scan_fault_run,pic_part_enable_low.v,,part))
	$(call expect_fault,check-scan-pic_top,$(CHECK_DIR)/faults/scan_top.log,\
	  scan: chain 2: [0-9]+ of 64 bits wrong,$(call scan_fault_run,pic_part.v,pic_top_gated_clock.v,top))

DROOP_NETLIST_FAULTS = tests/faults/droop_netlist
DROOP_NETLIST_FAULT_SOURCE ?= $(CHECK_NETLIST_pic_top)
droop_log_fault = DROOP_NETLIST_SIM= DROOP_NETLIST_DIR=$(DROOP_NETLIST_FAULTS)/$(1)

check-faults-droop-netlist: $(CELL_MODELS)
	$(PYTHON) $(DROOP_NETLIST_FAULTS)/delay_freeze.py --netlist $(DROOP_NETLIST_FAULT_SOURCE) \
	  --out $(FAULT_INPUTS)/droop_netlist/pic_top.v
	$(call expect_fault,check-droop-netlist-pic_top,$(CHECK_DIR)/faults/droop_netlist_late.log,\
	  droop on the final netlists: 5 cycles \(limit 4\): FAIL$$,CHECK_NETLIST_pic_top=$(FAULT_INPUTS)/droop_netlist/pic_top.v \
	  DROOP_NETLIST_DIR=$(CHECK_DIR)/faults/droop_netlist_late CELL_MODELS=$(CELL_MODELS))
	$(PYTHON) $(DROOP_NETLIST_FAULTS)/late_partition.py --netlist $(DROOP_NETLIST_FAULT_SOURCE) \
	  --out $(FAULT_INPUTS)/droop_netlist_late_part
	$(call expect_fault,check-droop-netlist-pic_top,$(CHECK_DIR)/faults/droop_netlist_late_part.log,\
	  lane 4 .u_part2 g_lane.0..: droop latency 5 cycles,CHECK_NETLIST_pic_top=$(FAULT_INPUTS)/droop_netlist_late_part/pic_top.v \
	  DROOP_NETLIST_DIR=$(CHECK_DIR)/faults/droop_netlist_late_part CELL_MODELS=$(CELL_MODELS))
	$(call expect_fault,check-droop-netlist-pic_top,$(CHECK_DIR)/faults/droop_netlist_no_figure.log,\
	  ERROR no FIGURE droop_latency_cycles line,$(call droop_log_fault,no_figure))
	$(call expect_fault,check-droop-netlist-pic_top,$(CHECK_DIR)/faults/droop_netlist_bench_error.log,\
	  ERROR the bench reported 2 error lines,$(call droop_log_fault,bench_error))

# The lanes' check on the RTL with u_part2 stalled a cycle late, and without the probes that it
# asks for.
check-faults-droop-lanes:
	$(PYTHON) $(DROOP_NETLIST_FAULTS)/late_partition.py --rtl rtl/pic_top.sv --out $(FAULT_INPUTS)/droop_lanes_late_part
	$(call expect_fault,check-droop-lanes-pic_top,$(CHECK_DIR)/faults/droop_lanes_late_part.log,\
	  lane 4 .u_part2 g_lane.0..: droop latency 5 cycles,DROOP_LANES_DIR=$(CHECK_DIR)/faults/droop_lanes_late_part \
	  DROOP_LANES_RTL="$(filter-out rtl/pic_top.sv,$(RTL_pic_top)) $(FAULT_INPUTS)/droop_lanes_late_part/pic_top.sv")
	$(call expect_fault,check-droop-lanes-pic_top,$(CHECK_DIR)/faults/droop_lanes_no_probes.log,\
	  the lanes of u_part0 are watched by 0 probes,DROOP_LANES_DIR=$(CHECK_DIR)/faults/droop_lanes_no_probes DROOP_PROBES=)

VT_FAULTS = tests/faults/vt_mix

check-faults-vt-mix:
	$(call expect_fault,check-vt-mix-pic_part,$(CHECK_DIR)/faults/vt_part_slvt.log,\
	  ^pic_part .* FAIL$$,CHECK_NETLIST_pic_part=$(VT_FAULTS)/slvt_heavy.v)
	$(call expect_fault,check-vt-mix-pic_part,$(CHECK_DIR)/faults/vt_part_unparsed.log,\
	  ERROR .*unparsed statement,CHECK_NETLIST_pic_part=$(VT_FAULTS)/unparsed.v)
	$(call expect_fault,check-vt-mix-pic_top,$(CHECK_DIR)/faults/vt_top_slvt.log,\
	  ^pic_top .* FAIL$$,CHECK_NETLIST_pic_part=$(FAULT_LAYOUT_DIR)/final.v CHECK_NETLIST_pic_top=$(VT_FAULTS)/slvt_heavy.v)
	$(call expect_fault,check-vt-mix-pic_top,$(CHECK_DIR)/faults/vt_top_unparsed.log,\
	  ERROR .*unparsed statement,CHECK_NETLIST_pic_part=$(FAULT_LAYOUT_DIR)/final.v CHECK_NETLIST_pic_top=$(VT_FAULTS)/unparsed.v)

XPROP_FAULTS = $(FAULT_INPUTS)/xprop

check-faults-xprop:
	$(PYTHON) tests/faults/xprop/make_inputs.py --rtl rtl/pic_top.sv --out $(XPROP_FAULTS)
	$(call expect_fault,check-xprop-rtl-pic_top,$(CHECK_DIR)/faults/xprop_rtl.log,\
	  xprop: prim_ready unknown in [0-9]+ of,\
	  XPROP_RTL="$(filter-out rtl/pic_top.sv,$(RTL_pic_top)) $(XPROP_FAULTS)/pic_top.sv" CHECK_DIR=$(CHECK_DIR)/faults/xprop_rtl)
	$(call expect_fault,check-xprop-netlist-pic_top,$(CHECK_DIR)/faults/xprop_netlist.log,\
	  xprop: prim_ready unknown in [0-9]+ of,CHECK_NETLIST_pic_part=$(XPROP_FAULTS)/pic_part.v \
	  CHECK_NETLIST_pic_top=$(XPROP_FAULTS)/pic_top.v CHECK_DIR=$(CHECK_DIR)/faults/xprop_netlist CELL_MODELS=$(CELL_MODELS))

# The partition's faults are damaged copies of its placed and final DEFs. The top's faults are small
# generated DEFs that need no top layout, and the clean one must pass both checks.
FLOORPLAN_FAULTS = tests/faults/floorplan
FLOORPLAN_FAULT_DEFS = $(FAULT_INPUTS)/floorplan
floorplan_top_run = FLOORPLAN_DEF_pic_top=$(FLOORPLAN_FAULT_DEFS)/$(1) CHECK_DEF_pic_top=$(FLOORPLAN_FAULT_DEFS)/$(1) \
	CHECK_DEF_pic_part=$(FAULT_LAYOUT_DIR)/final.def

check-faults-floorplan:
	@mkdir -p $(FLOORPLAN_FAULT_DEFS)
	$(PYTHON) $(FLOORPLAN_FAULTS)/damage_def.py --fault pin_north --def $(FAULT_LAYOUT_DIR)/4_place.def \
	  --out $(FLOORPLAN_FAULT_DEFS)/part_pin_north.def
	$(PYTHON) $(FLOORPLAN_FAULTS)/damage_def.py --fault tall_die --def $(FAULT_LAYOUT_DIR)/final.def \
	  --out $(FLOORPLAN_FAULT_DEFS)/part_tall_die.def
	$(PYTHON) $(FLOORPLAN_FAULTS)/make_top_def.py $(addprefix --lef ,$(PART_LEF) $(SENSOR_LEF) $(REGFILE_LEF) $(QUEUE_RAM_LEF)) \
	  --out $(FLOORPLAN_FAULT_DEFS)
	$(call expect_fault,check-floorplan-pic_part,$(CHECK_DIR)/faults/floorplan_part_pin.log,\
	  FAIL signal pins on their edges: .*hold_req .north M[0-9],FLOORPLAN_DEF_pic_part=$(FLOORPLAN_FAULT_DEFS)/part_pin_north.def)
	$(call expect_fault,check-floorplan-final-pic_part,$(CHECK_DIR)/faults/floorplan_final_part_die.log,\
	  FAIL die .* height over width 1.65,CHECK_DEF_pic_part=$(FLOORPLAN_FAULT_DEFS)/part_tall_die.def)
	$(call expect_fault,check-floorplan-pic_top,$(CHECK_DIR)/faults/floorplan_top_channel.log,\
	  FAIL channels between partitions: 10.0 10.0 14.0 um,$(call floorplan_top_run,top_wide_channel.def))
	$(call expect_fault,check-floorplan-pic_top,$(CHECK_DIR)/faults/floorplan_top_m3.log,\
	  FAIL signal wires below M5 over the sensor: 1,$(call floorplan_top_run,top_sensor_m3.def))
	$(call expect_fault,check-floorplan-pic_top,$(CHECK_DIR)/faults/floorplan_top_scan_ahead.log,\
	  FAIL scan chain 0: 1 flops and u_part0 u_part1 u_part2 u_part3 1 top flops ahead of u_part0,$(call floorplan_top_run,top_scan_ahead.def))
	$(call expect_fault,check-floorplan-final-pic_top,$(CHECK_DIR)/faults/floorplan_final_top_via.log,\
	  FAIL signal wires. vias and patches below M5 over the sensor: 1 .sensor_enable M4,$(call floorplan_top_run,top_sensor_via.def))
	$(MAKE) --no-print-directory check-floorplan-final-pic_top $(call floorplan_top_run,top.def) \
	  > $(CHECK_DIR)/faults/floorplan_top_good.log 2>&1 || (tail -5 $(CHECK_DIR)/faults/floorplan_top_good.log; exit 1)
	@grep -q 'final floorplan additions for pic_top: 0 failed' $(CHECK_DIR)/faults/floorplan_top_good.log \
	  && echo "passed as expected: floorplan_top_good.log"

CHECKS += check-flat-timing-pic_top check-clock-tree-pic_top check-droop-path-pic_top check-ir-sensor-pic_top check-ir-total-pic_top \
	check-ir-grid-pic_top check-ir-sensor-grid-pic_top check-ir-total-grid-pic_top check-ir-compare-pic_top \
	check-vt-mix-pic_part check-vt-mix-pic_top check-floorplan-final-pic_part check-floorplan-final-pic_top \
	check-xprop-rtl-pic_top check-xprop-netlist-pic_top check-scan-pic_part check-scan-pic_top check-droop-netlist-pic_top \
	check-droop-lanes-pic_top

.PHONY: check-flat-timing-pic_top check-clock-tree-pic_top check-ir-sensor-pic_top check-ir-total-pic_top \
	ir-grid-pic_top check-ir-grid-pic_top check-ir-sensor-grid-pic_top check-ir-total-grid-pic_top \
	ir-compare-pic_top check-ir-compare-pic_top check-faults check-faults-flat check-faults-ir check-faults-ir-grid check-faults-ir-compare check-faults-scan check-faults-vt-mix check-faults-xprop check-faults-floorplan \
	check-vt-mix-pic_part check-vt-mix-pic_top check-floorplan-final-pic_part check-floorplan-final-pic_top \
	check-xprop-rtl-pic_top check-xprop-netlist-pic_top check-scan-pic_part check-scan-pic_top \
	droop-netlist-sim check-droop-netlist-pic_top check-faults-droop-netlist \
	droop-lanes-sim check-droop-lanes-pic_top check-faults-droop-lanes

# Gate on the last layout of each level in CI: structure at the slow corner and the router's DRC
# report, with the router's own slack at both corners shown beside them (sign-off's slack check
# judges slack in CI); every failing item must be listed in signoff/pending.
# GATE_DB_LEVEL and GATE_DRC_LEVEL are set by the Makefile.
GATE_DIR = $(BUILD_DIR)/gate
GATE_PENDING ?= signoff/pending
GATE_SDC_pic_part ?= $(SDC_pic_part)
GATE_SDC_pic_top ?= $(SDC_pic_top)

# $(call gate_session,LEVEL,CORNER,STRUCTURE,LIBS)
define gate_session
GATE_LEVEL=$(1) GATE_CORNER=$(2) GATE_STRUCTURE=$(3) GATE_LIBS="$(4)" GATE_DB=$(GATE_DB_$(1)) \
GATE_SDC=$(GATE_SDC_$(1)) GATE_PLATFORM=$(PLATFORM_DIR) GATE_THREADS=$(FLOW_THREADS) \
GATE_RESULTS=$(GATE_DIR)/$(1)/$(2).txt GATE_SPEF=$(GATE_DIR)/$(1)/routed.spef GATE_WIRING_HOOK=$(GATE_WIRING_HOOK) \
$(PNR) -log $(GATE_DIR)/$(1)/$(2).log scripts/flow_gate.tcl > /dev/null 2>&1 || (tail -5 $(GATE_DIR)/$(1)/$(2).log; exit 1)
endef

define gate_rule
gate-$(1): $(GATE_DB_$(1)) scripts/flow_gate.tcl scripts/flow_gate.py
	rm -rf $(GATE_DIR)/$(1)
	mkdir -p $(GATE_DIR)/$(1)
	$(call gate_session,$(1),ss,1,$(LIBS_$(1)))
	$(call gate_session,$(1),ff,0,$(FAST_LIBS_$(1)))
	$(PYTHON) scripts/flow_gate.py --level $(1) --session ss $(GATE_DIR)/$(1)/ss.txt $(GATE_DIR)/$(1)/ss.log \
	  --session ff $(GATE_DIR)/$(1)/ff.txt $(GATE_DIR)/$(1)/ff.log --drc $(GATE_DRC_$(1)) --pending $(GATE_PENDING)

.PHONY: gate-$(1)
endef
$(foreach level,pic_part pic_top,$(eval $(call gate_rule,$(level))))

# netlist of a routed database that finish has not written
$(BUILD_DIR)/%/7_eco.v: $(BUILD_DIR)/%/7_eco.odb scripts/write_netlist.tcl
	GATE_DB=$< GATE_NETLIST=$@ $(PNR) -log $(BUILD_DIR)/$*/write_netlist.log scripts/write_netlist.tcl > /dev/null

# The gate seen to fail on bad inputs, each put into the partition's routed layout: constraints, a
# damaged copy of the database, a DRC report, and pending rows that list or fail to list a marker.
GATE_FAULTS = tests/faults/gate
GATE_FAULT_DIR = $(BUILD_DIR)/gate_faults
GATE_FAULT_DBS = macro_overlap macro_off_grid macro_outside macro_unplaced supply_pin unrouted

$(addprefix $(GATE_FAULT_DIR)/,$(addsuffix .odb,$(GATE_FAULT_DBS))): $(GATE_FAULT_DIR)/%.odb: $(GATE_DB_pic_part) $(GATE_FAULTS)/damage.tcl
	@mkdir -p $(@D)
	GATE_FAULT=$* GATE_FAULT_INPUT=$< GATE_FAULT_OUTPUT=$@ $(PNR) -log $(GATE_FAULT_DIR)/$*.log $(GATE_FAULTS)/damage.tcl > /dev/null

# $(call gate_fault,CASE,ITEM,MAKE VARIABLES): the gate must fail and print FAIL on the item
define gate_fault
gate-fault-$(1): $(addprefix $(GATE_FAULT_DIR)/,$(addsuffix .odb,$(GATE_FAULT_DBS)))
	@mkdir -p $(GATE_FAULT_DIR)
	@$$(MAKE) --no-print-directory gate-pic_part GATE_DIR=$(GATE_FAULT_DIR)/$(1) $(3) > $(GATE_FAULT_DIR)/$(1).out 2>&1; \
	  status=$$$$?; grep -E '^(FAIL|pending) ' $(GATE_FAULT_DIR)/$(1).out | sed 's/^/$(1): /'; \
	  if [ $$$$status -eq 0 ] || ! grep -q '^FAIL  *$(2) ' $(GATE_FAULT_DIR)/$(1).out; then \
	    echo "FAIL $(1): the gate did not fail on $(2)"; exit 1; fi

GATE_FAULT_CASES += gate-fault-$(1)
endef

$(eval $(call gate_fault,unconstrained,pic_part:constrained:endpoints/func,GATE_SDC_pic_part=$(GATE_FAULTS)/unconstrained.sdc))
$(eval $(call gate_fault,unmatched,pic_part:sdc:matches/func/SS,GATE_SDC_pic_part=$(GATE_FAULTS)/unmatched.sdc))
$(eval $(call gate_fault,macro_overlap,pic_part:macros:overlap,GATE_DB_pic_part=$(GATE_FAULT_DIR)/macro_overlap.odb))
$(eval $(call gate_fault,macro_off_grid,pic_part:macros:on_grid,GATE_DB_pic_part=$(GATE_FAULT_DIR)/macro_off_grid.odb))
$(eval $(call gate_fault,macro_outside,pic_part:macros:inside,GATE_DB_pic_part=$(GATE_FAULT_DIR)/macro_outside.odb))
$(eval $(call gate_fault,macro_unplaced,pic_part:macros:placed,GATE_DB_pic_part=$(GATE_FAULT_DIR)/macro_unplaced.odb))
$(eval $(call gate_fault,supply_pin,pic_part:grid:pins,GATE_DB_pic_part=$(GATE_FAULT_DIR)/supply_pin.odb))
$(eval $(call gate_fault,unrouted,pic_part:routing:unrouted,GATE_DB_pic_part=$(GATE_FAULT_DIR)/unrouted.odb))
$(eval $(call gate_fault,marker,pic_part:routing:rules/Short/M2,GATE_DRC_pic_part=$(GATE_FAULTS)/marker.rpt))
$(eval $(call gate_fault,garbled,pic_part:routing:rules,GATE_DRC_pic_part=$(GATE_FAULTS)/garbled.rpt))
$(eval $(call gate_fault,other_rows,pic_part:routing:rules/Short/M2,GATE_DRC_pic_part=$(GATE_FAULTS)/marker.rpt GATE_PENDING=$(GATE_FAULTS)/pending_other))
$(eval $(call gate_fault,unclocked,pic_part:slack:setup/func/SS,GATE_SDC_pic_part=$(GATE_FAULTS)/unclocked.sdc))

# a marker that a row lists is shown as pending, not as a failure
gate-fault-listed: $(GATE_DB_pic_part)
	@mkdir -p $(GATE_FAULT_DIR)
	@$(MAKE) --no-print-directory gate-pic_part GATE_DIR=$(GATE_FAULT_DIR)/listed GATE_DRC_pic_part=$(GATE_FAULTS)/marker.rpt \
	  GATE_PENDING=$(GATE_FAULTS)/pending_listed > $(GATE_FAULT_DIR)/listed.out 2>&1; \
	  grep -E '^(FAIL|pending) ' $(GATE_FAULT_DIR)/listed.out | sed 's/^/listed: /'; \
	  grep -q '^pending  *pic_part:routing:rules/Short/M2 ' $(GATE_FAULT_DIR)/listed.out \
	  || (echo "FAIL listed: a listed marker was not taken as pending"; exit 1)

check-gate-faults: $(GATE_FAULT_CASES) gate-fault-listed
	@echo "PASS the gate fails on each bad input and takes a listed marker as pending"

.PHONY: check-gate-faults gate-fault-listed $(GATE_FAULT_CASES)

# every fault target
check-faults: check-faults-flat check-faults-ir check-faults-ir-grid check-faults-ir-compare check-gate-faults check-faults-scan check-faults-vt-mix \
	check-faults-xprop check-faults-floorplan check-faults-droop check-faults-droop-netlist check-faults-droop-lanes check-faults-handoff
	@echo "PASS every check failed on its bad inputs"

include tests/faults/droop/faults.mk
