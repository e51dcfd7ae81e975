LEVELS := pic_part pic_top
BUILD_DIR ?= build

json = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))$(2)))')
json_text = $(shell python3 -c 'import json; print(json.load(open("designs/$(1).json"))$(2))')

RTL_pic_part := $(call json,pic_part,["files"])
RTL_pic_top := $(wildcard $(call json,pic_top,["files"]))
BENCH_TOP_pic_top := $(call json_text,pic_top,["bench"]["top"])
BENCH_TOP_pic_part := $(call json_text,pic_part,["bench"]["top"])
BENCH_pic_top := tb/pic_tb_sensor_pkg.sv tb/pic_tb_regfile_pkg.sv $(RTL_pic_top) $(wildcard sim/*.sv) $(call json,pic_top,["bench"]["files"])
BENCH_pic_part := tb/pic_tb_regfile_pkg.sv $(RTL_pic_part) $(wildcard sim/fakeregfile_128x64.sv sim/ICGx1_ASAP7_75t_L.sv) $(call json,pic_part,["bench"]["files"])

SYNTH_INPUTS_pic_part = $(RTL_pic_part) constraints/pic_part_func.sdc constraints/pic_part_common.sdc $(SYNTH_SCRIPT)
SYNTH_INPUTS_pic_top = $(RTL_pic_top) constraints/pic_top_func.sdc constraints/pic_top_common.sdc \
	views/td_sensor_ss.lib $(PART_LIB) $(SYNTH_SCRIPT)

# The top is built against the partition's slow view once the layout has written it. An empty value
# from a parent make, read before the view existed, is looked up again, or the top would be
# synthesized without the partition's timing.
ifeq ($(strip $(PART_LIB)),)
PART_LIB := $(wildcard $(BUILD_DIR)/pic_part/pic_part_ss.lib)
endif
export PART_LIB

.PHONY: all synth views check FORCE $(addprefix synth-,$(LEVELS))

all: synth

synth: $(addprefix synth-,$(LEVELS))

$(addprefix synth-,$(LEVELS)): synth-%: $(BUILD_DIR)/%/synth.v

views: views/make_views.py
	python3 views/make_views.py

# the last layout of each level in CI, which the gate and the equivalence check read: the partition
# is finished, since the top needs its views, and the top is taken through detailed routing and
# the ECO on the routed database
GATE_DB_pic_part ?= $(BUILD_DIR)/pic_part/final.odb
GATE_DRC_pic_part ?= $(BUILD_DIR)/pic_part/7_eco_drc.rpt
LAYOUT_NETLIST_pic_part ?= $(BUILD_DIR)/pic_part/final.v
GATE_DB_pic_top ?= $(BUILD_DIR)/pic_top/7_eco.odb
GATE_DRC_pic_top ?= $(BUILD_DIR)/pic_top/7_eco_drc.rpt
LAYOUT_NETLIST_pic_top ?= $(BUILD_DIR)/pic_top/7_eco.v

include tools/tools.mk
-include flow/flow.mk
include scripts/checks.mk
-include flow/handoff.mk

# Make compares dates, so each level's synthesis inputs are hashed into a file that is rewritten
# only when their content changes. It is refreshed while the Makefile is read, and a touched but
# unchanged file starts no new synthesis.
stamp = $(BUILD_DIR)/$(1)/inputs.sha256
refresh = mkdir -p $(BUILD_DIR)/$(1) && sha256sum $(SYNTH_INPUTS_$(1)) > $(stamp).$$$$ && \
	(cmp -s $(stamp).$$$$ $(stamp) && rm $(stamp).$$$$ || mv $(stamp).$$$$ $(stamp))
$(foreach level,$(LEVELS),$(if $(shell $(call refresh,$(level)) || echo failed),$(error cannot hash the inputs of $(level))))

# project checks are added here as they are written
CHECKS ?=

check: $(CHECKS)
ifeq ($(strip $(CHECKS)),)
	@echo "make check: no project checks are listed yet" >&2
	@exit 1
endif

# Continuous integration, the README's test command. The function checks run beside the layout.
# Each level's gate, equivalence check, early sign-off checks and floorplan checks start as soon as
# its layout is done, the partition's while the top is laid out. A failing check lets the others
# run and fails the whole at the end.
SIGNOFF_JOBS ?= 4
CI_JOBS ?= 3
CI_CHECKS_pic_part = gate-pic_part ci-slack-pic_part equiv-layout-pic_part ci-early-pic_part check-floorplan-pic_part
CI_CHECKS_pic_top = gate-pic_top ci-slack-pic_top equiv-layout-pic_top ci-early-pic_top check-floorplan-pic_top

ci:
	$(MAKE) -k -j $(CI_JOBS) ci-function ci-checks-pic_part ci-checks-pic_top

ci-function:
	signoff run signoff/pic_part.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci_pic_part -j $(SIGNOFF_JOBS)
	signoff run signoff/pic_top.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci_pic_top -j $(SIGNOFF_JOBS)

# The top's synthesis reads the partition's slow view, so its make starts once the view is written.
# The view is named on the command line because this make exported PART_LIB empty on a clean build.
# Both levels are finished, since sign-off's slack check reads the finished layouts.
ci-layout-pic_part:
	$(MAKE) finish-pic_part views-pic_part

ci-layout-pic_top: ci-layout-pic_part
	$(MAKE) finish-pic_top PART_LIB=$(PART_LIB_SS)

$(addprefix ci-checks-,$(LEVELS)): ci-checks-%: ci-layout-%
	$(MAKE) -k $(CI_CHECKS_$*)

$(addprefix ci-early-,$(LEVELS)): ci-early-%:
	signoff run signoff/$*.toml --early $(BUILD_DIR)/$*/4_place.def --out $(SIGNOFF_OUT)/ci_$*_early -j $(SIGNOFF_JOBS)

# setup and hold in every mode and corner, on sign-off's own extraction of the finished layout
$(addprefix ci-slack-,$(LEVELS)): ci-slack-%:
	signoff run signoff/$*.toml --only slack --out $(SIGNOFF_OUT)/ci_$*_slack -j $(SIGNOFF_JOBS)

.PHONY: ci ci-function $(foreach step,layout checks early slack,$(addprefix ci-$(step)-,$(LEVELS)))

# Sign-off from a clean checkout, outside CI: every level to GDS, then the whole sign-off run of the
# partition and of the top, one at a time, and the project's own checks on those runs. The sign-off
# configurations read build/, so BUILD_DIR must stay build here. SIGNOFF_FLAGS=--release runs both
# levels against the release bars, on which no item may be open.
SIGNOFF_FLAGS ?=

signoff:
	@test "$(BUILD_DIR)" = build || (echo "ERROR make signoff reads the layouts from build/, not $(BUILD_DIR)" >&2; exit 1)
	$(MAKE) finish-pic_part views-pic_part
	$(MAKE) finish-pic_top PART_LIB=$(PART_LIB_SS)
	status=0; \
	signoff run signoff/pic_part.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) || status=1; \
	signoff run signoff/pic_top.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) -k check || status=1; \
	exit $$status

.PHONY: signoff

# the README's pictures, reduced from the flow's full-size ones; run after the flow, which this
# rule does not start
pictures:
	for level in pic_part pic_top; do convert build/$$level/final.png -resize 640x -strip -colors 64 doc/images/$$level.png; done

.PHONY: pictures
