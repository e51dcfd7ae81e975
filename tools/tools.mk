SYNTH_THREADS ?= 4
PNR_THREADS ?= 4
SIM_THREADS ?= 4
EQUIV_THREADS ?= 4

SYNTH = gatesyn tools/synth.tcl
PNR = laypnr -no_init -threads $(PNR_THREADS) -exit
SIM = poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)
EQUIV = eqcheck --config
SIM_BENCH = $(SIM) --top
SIM_GATE = $(SIM) -nospecify --top

build/%/synth.v: build/%/inputs.sha256 tools/synth.tcl
	@mkdir -p $(@D)
	$(SYNTH) $* build/$* $(SYNTH_THREADS) $(RTL_$*) > build/$*/synth.log 2>&1 || (tail -20 build/$*/synth.log; exit 1)
	@grep -E 'FLOW-040|PROOF-001' build/$*/synth.log

sim-%: FORCE
	@mkdir -p build/sim/$*
	$(SIM) --top $(BENCH_TOP_$*) $(BENCH_$*) $(PLUSARGS) > build/sim/$*/sim.log 2>&1 || (tail -20 build/sim/$*/sim.log; exit 1)
	@tail -1 build/sim/$*/sim.log

# equivalence of RTL and netlist, run in the real build folder because the checker refuses links
ASAP7_LIBS = /opt/orfs/flow/platforms/asap7/lib/NLDM
CELL_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
	$(firstword $(sort $(wildcard $(ASAP7_LIBS)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))))
EQUIV_LIBS_pic_part = $(CELL_LIBS) $(ASAP7_LIBS)/fakeregfile_128x64.lib
EQUIV_LIBS_pic_top = $(EQUIV_LIBS_pic_part) $(ASAP7_LIBS)/fakeram7_64x256.lib $(abspath views/td_sensor_ss.lib)
EQUIV_CLOCKS_pic_part = core_clk
EQUIV_CLOCKS_pic_top = core_clk hclk
EQUIV_BOXES_pic_top = --blackbox pic_part
EQUIV_DIR = $(realpath build)/equiv/$*

equiv-%: build/%/synth.v
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	gatesyn ref --top $* $(addprefix --lib ,$(EQUIV_LIBS_$*)) $(EQUIV_BOXES_$*) --findings $(EQUIV_DIR)/in/ref.findings \
		-o $(EQUIV_DIR)/in/ref.v $(RTL_$*) > $(EQUIV_DIR)/ref.log 2>&1
	cp build/$*/synth.v $(EQUIV_DIR)/in/net.v
	cp -r build/$*/stages $(EQUIV_DIR)/in/stages
	python3 tools/equiv_job.py --top $* $(addprefix --clock ,$(EQUIV_CLOCKS_$*)) $(addprefix --lib ,$(EQUIV_LIBS_$*)) \
		--threads $(EQUIV_THREADS) > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV) job.yaml > run.log 2>&1 || (tail -5 run.log; exit 1)
	@tail -1 $(EQUIV_DIR)/run.log
