# The tools gave byte-equal results at every thread count tried: the top's netlist at 4 and 8,
# the top's last layout stages at 4 and 6, the partition's views at 4 and 8.
SYNTH_THREADS ?= 4
PNR_THREADS ?= 4
SIM_THREADS ?= 4
EQUIV_THREADS ?= 4

SYNTH_SCRIPT = tools/synth.tcl
SYNTH = gatesyn $(SYNTH_SCRIPT)
PNR = laypnr -no_init -threads $(PNR_THREADS) -exit
SIM = poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)
EQUIV = eqcheck --config
SIM_BENCH = $(SIM) --top
SIM_GATE = $(SIM) -nospecify --top

$(BUILD_DIR)/%/synth.v: $(BUILD_DIR)/%/inputs.sha256
	@mkdir -p $(@D)
	$(SYNTH) $* $(@D) $(SYNTH_THREADS) $(RTL_$*) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	@grep -E 'FLOW-040|PROOF-001' $(@D)/synth.log

sim-%: FORCE
	@mkdir -p build/sim/$*
	$(SIM) --top $(BENCH_TOP_$*) $(BENCH_$*) $(PLUSARGS) > build/sim/$*/sim.log 2>&1 || (tail -20 build/sim/$*/sim.log; exit 1)
	@tail -1 build/sim/$*/sim.log

# the router's own check of the wires by metal, which the layout gate counts as opens
GATE_WIRING_HOOK = tools/gate_wiring.tcl

# equivalence of RTL and netlist, run in the real build folder because the checker refuses links
ASAP7_LIBS = /opt/orfs/flow/platforms/asap7/lib/NLDM
CELL_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
	$(firstword $(sort $(wildcard $(ASAP7_LIBS)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))))
EQUIV_LIBS_pic_part = $(CELL_LIBS) $(ASAP7_LIBS)/fakeregfile_128x64.lib
EQUIV_LIBS_pic_top = $(EQUIV_LIBS_pic_part) $(ASAP7_LIBS)/fakeram7_64x256.lib $(abspath views/td_sensor_ss.lib)
EQUIV_CLOCKS_pic_part = core_clk
EQUIV_CLOCKS_pic_top = core_clk hclk
EQUIV_BOXES_pic_top = --blackbox pic_part
# an empty path here would point rm -rf at the root folder
EQUIV_ROOT = $(or $(realpath $(BUILD_DIR)),$(error the build folder $(BUILD_DIR) does not exist))/equiv
EQUIV_DIR = $(EQUIV_ROOT)/$*

equiv-%: $(BUILD_DIR)/%/synth.v
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	gatesyn ref --top $* $(addprefix --lib ,$(EQUIV_LIBS_$*)) $(EQUIV_BOXES_$*) --findings $(EQUIV_DIR)/in/ref.findings \
		-o $(EQUIV_DIR)/in/ref.v $(RTL_$*) > $(EQUIV_DIR)/ref.log 2>&1
	cp $(BUILD_DIR)/$*/synth.v $(EQUIV_DIR)/in/net.v
	cp -r $(BUILD_DIR)/$*/stages $(EQUIV_DIR)/in/stages
	python3 tools/equiv_job.py --top $* $(addprefix --clock ,$(EQUIV_CLOCKS_$*)) $(addprefix --lib ,$(EQUIV_LIBS_$*)) \
		--threads $(EQUIV_THREADS) --hints > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV) job.yaml > run.log 2>&1 || (tail -5 run.log; exit 1)
	@tail -1 $(EQUIV_DIR)/run.log

# The layout's last netlist (LAYOUT_NETLIST_LEVEL, set by the Makefile) against the RTL. Scan is
# stitched there, so scan_out comes off the reference and off a copy of the netlist, and the
# cells without logic (taps and fill, which have no Liberty view) are dropped by name.
EQUIV_PHYSICAL_CELLS = TAPCELL_ASAP7_75t_L $(foreach vt,L R SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
EQUIV_WALL ?= 1800

# The top's clock tree copies each clock gate by region, and only a job with paired registers accepts
# the copies. The partition's netlist has no copies, and its registers do not all pair by name.
EQUIV_LAYOUT_FLAGS_pic_top = --paired

define equiv_layout_rule
equiv-layout-$(1): EQUIV_OUT = $$(EQUIV_ROOT)/layout_$(1)
equiv-layout-$(1): $$(LAYOUT_NETLIST_$(1)) $$(RTL_$(1))
	@test -n "$$(LAYOUT_NETLIST_$(1))" || (echo "ERROR LAYOUT_NETLIST_$(1) is not set" >&2; exit 1)
	rm -rf $$(EQUIV_OUT)
	mkdir -p $$(EQUIV_OUT)/in
	gatesyn ref --top $(1) $$(addprefix --lib ,$$(EQUIV_LIBS_$(1))) $$(EQUIV_BOXES_$(1)) --remove-port scan_out \
		--findings $$(EQUIV_OUT)/in/ref.findings -o $$(EQUIV_OUT)/in/ref.v $$(RTL_$(1)) \
		> $$(EQUIV_OUT)/ref.log 2>&1 || (tail -5 $$(EQUIV_OUT)/ref.log; exit 1)
	python3 tools/equiv_job.py --top $(1) $$(addprefix --clock ,$$(EQUIV_CLOCKS_$(1))) $$(addprefix --lib ,$$(EQUIV_LIBS_$(1))) \
		--threads $$(EQUIV_THREADS) --wall $$(EQUIV_WALL) $$(EQUIV_LAYOUT_FLAGS_$(1)) $$(addprefix --ignore-cell ,$$(EQUIV_PHYSICAL_CELLS)) \
		--netlist $$(LAYOUT_NETLIST_$(1)) $$(EQUIV_OUT)/in/net.v --remove-port scan_out \
		> $$(EQUIV_OUT)/job.yaml
	cd $$(EQUIV_OUT) && $$(EQUIV) job.yaml > run.log 2>&1 || (tail -5 run.log; exit 1)
	@tail -1 $$(EQUIV_OUT)/run.log

.PHONY: equiv-layout-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call equiv_layout_rule,$(level))))

# router settings of a level, read once after the floorplan's netlist is linked
PNR_SETTINGS_pic_top = tools/pnr_top.tcl
# router timer settings, read by every layout stage (flow/flow.mk)
PNR_TIMER_SETTINGS = tools/pnr_timer.tcl
