# project checks of what sign-off does not measure; included after the flow's make include

CHECK_DIR = $(BUILD_DIR)/checks
SIGNOFF_OUT = $(BUILD_DIR)/signoff
STA ?= sta -no_init -exit
PYTHON ?= python3
ASAP7_MODELS ?= $(PLATFORM_DIR)/verilog/stdcell

# Layout stage of the flat checks: the sign-off run's netlists and extracted parasitics once it has
# both levels, else the placed netlists with parasitics estimated from placement and ideal clocks.
CHECK_STAGE ?= $(if $(wildcard $(SIGNOFF_OUT)/pic_top/layout/final.v),signoff,placed)
SIGNOFF_SPEF_ss ?= SS
SIGNOFF_SPEF_ff ?= FF

ifeq ($(CHECK_STAGE),signoff)
CHECK_NETLIST_pic_part = $(SIGNOFF_OUT)/pic_part/layout/final.v
CHECK_NETLIST_pic_top = $(SIGNOFF_OUT)/pic_top/layout/final.v
CHECK_DEF_pic_part = $(SIGNOFF_OUT)/pic_part/layout/final.def
CHECK_DEF_pic_top = $(SIGNOFF_OUT)/pic_top/layout/final.def
check_spef = $(SIGNOFF_OUT)/$(1)/parasitics/$(SIGNOFF_SPEF_$(2)).spef
CHECK_PARASITICS = extracted by sign-off
CHECK_PROPAGATED = 1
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

# one sta session for each level pair, mode and corner: $(call flat_session,SCRIPT,MODE,CORNER,CHECKS,LOG)
define flat_session
mkdir -p $(dir $(5))
CHECK_CORNER=$(3) CHECK_LIBS="$(CHECK_LIBS_$(3))" CHECK_MODE=$(2) CHECK_CHECKS="$(4)" \
CHECK_SDC=constraints/pic_top_$(2).sdc CHECK_LOG_DIR=$(dir $(5)) CHECK_PARASITICS="$(CHECK_PARASITICS)" CHECK_PROPAGATED=$(CHECK_PROPAGATED) \
CHECK_PART_NETLIST=$(CHECK_NETLIST_pic_part) CHECK_TOP_NETLIST=$(CHECK_NETLIST_pic_top) \
CHECK_PART_SPEF=$(call check_spef,pic_part,$(3)) CHECK_TOP_SPEF=$(call check_spef,pic_top,$(3)) \
$(STA) $(1) > $(5) 2>&1; status=$$?; grep -E '^(PASS|FAIL|ERROR|note:)|worst slack|failed$$' $(5); exit $$status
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

# static IR drop from the sign-off run's voltage files, at its power corner
IR_LIBERTY ?= $(PLATFORM_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

check-ir-sensor-pic_top:
	$(PYTHON) scripts/ir_sensor.py --ir $(SIGNOFF_OUT)/pic_top/ir --netlist $(CHECK_NETLIST_pic_top) \
	  --liberty $(IR_LIBERTY) --limit 1.0

check-ir-total-pic_top:
	$(PYTHON) scripts/ir_total.py --part-ir $(SIGNOFF_OUT)/pic_part/ir --top-ir $(SIGNOFF_OUT)/pic_top/ir \
	  --liberty $(IR_LIBERTY) --limit 3.0

check-vt-mix-pic_part:
	$(PYTHON) scripts/vt_mix.py --limit 35 --part $(CHECK_NETLIST_pic_part)

check-vt-mix-pic_top:
	$(PYTHON) scripts/vt_mix.py --limit 35 --part $(CHECK_NETLIST_pic_part) --top $(CHECK_NETLIST_pic_top)

# the flow's floorplan checker on the final DEF, then what it leaves out
define floorplan_rule
check-floorplan-final-$(1):
	FLOW_LEVEL=$(1) FLOW_LEFS="$(CHECK_LEFS_$(1))" FLOW_PLATFORM=$(PLATFORM_DIR) FLOW_DEF=$(CHECK_DEF_$(1)) \
	  $(OPENROAD) $(FLOW_ROOT)/check_floorplan.tcl
	CHECK_LEVEL=$(1) CHECK_LEFS="$(CHECK_LEFS_$(1))" CHECK_PLATFORM=$(PLATFORM_DIR) CHECK_DEF=$(CHECK_DEF_$(1)) \
	  CHECK_PART_DEF=$(CHECK_DEF_pic_part) CHECK_ALLOW_UNROUTED=$(if $(filter placed,$(CHECK_STAGE)),1,0) \
	  $(OPENROAD) scripts/floorplan_final.tcl
endef
$(foreach level,pic_part pic_top,$(eval $(call floorplan_rule,$(level))))

# four-state idle run of the top, on the RTL and on the final netlist
XPROP_MODELS = tb/pic_tb_sensor_pkg.sv sim/fakeram7_64x256.sv sim/fakeregfile_128x64.sv sim/td_sensor.sv

check-xprop-rtl-pic_top:
	@test -n "$(SIM_BENCH)" || (echo "ERROR SIM_BENCH is not set" >&2; exit 1)
	@mkdir -p $(CHECK_DIR)/xprop
	$(SIM_BENCH) xprop_tb $(RTL_pic_top) $(XPROP_MODELS) sim/ICGx1_ASAP7_75t_L.sv scripts/xprop/xprop_tb.sv \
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

CHECKS += check-flat-timing-pic_top check-clock-tree-pic_top check-ir-sensor-pic_top check-ir-total-pic_top \
	check-vt-mix-pic_part check-vt-mix-pic_top check-floorplan-final-pic_part check-floorplan-final-pic_top \
	check-xprop-rtl-pic_top check-xprop-netlist-pic_top check-scan-pic_part check-scan-pic_top

.PHONY: check-flat-timing-pic_top check-clock-tree-pic_top check-ir-sensor-pic_top check-ir-total-pic_top \
	check-vt-mix-pic_part check-vt-mix-pic_top check-floorplan-final-pic_part check-floorplan-final-pic_top \
	check-xprop-rtl-pic_top check-xprop-netlist-pic_top check-scan-pic_part check-scan-pic_top
