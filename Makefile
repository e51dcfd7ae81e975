LEVELS := pic_part pic_top

json = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))$(2)))')

RTL_pic_part := $(call json,pic_part,["files"])
RTL_pic_top := $(wildcard $(call json,pic_top,["files"]))
BENCH_TOP_pic_top := $(call json,pic_top,["bench"]["top"])
BENCH_TOP_pic_part := $(call json,pic_part,["bench"]["top"])
BENCH_pic_top := tb/pic_tb_sensor_pkg.sv $(RTL_pic_top) $(wildcard sim/*.sv) $(call json,pic_top,["bench"]["files"])
BENCH_pic_part := $(RTL_pic_part) $(wildcard sim/fakeregfile_128x64.sv) $(call json,pic_part,["bench"]["files"])

SYNTH_INPUTS_pic_part = $(RTL_pic_part) constraints/pic_part_func.sdc constraints/pic_part_common.sdc
SYNTH_INPUTS_pic_top = $(RTL_pic_top) constraints/pic_top_func.sdc constraints/pic_top_common.sdc \
	views/td_sensor_ss.lib $(PART_LIB)

# the top is built against the partition's slow view once the layout has written it
export PART_LIB ?= $(wildcard build/pic_part/pic_part_ss.lib)

.PHONY: all synth views check FORCE $(addprefix synth-,$(LEVELS))

all: synth

synth: $(addprefix synth-,$(LEVELS))

$(addprefix synth-,$(LEVELS)): synth-%: build/%/synth.v

# make compares dates, so each level's inputs get a hash file that is rewritten only when their
# content changes. It is refreshed while the Makefile is read, and a touched but unchanged file
# starts no new synthesis.
stamp = build/$(1)/inputs.sha256
refresh = mkdir -p build/$(1) && sha256sum $(SYNTH_INPUTS_$(1)) > $(stamp).new && \
	(cmp -s $(stamp).new $(stamp) && rm $(stamp).new || mv $(stamp).new $(stamp))
$(foreach level,$(LEVELS),$(if $(shell $(call refresh,$(level)) || echo failed),$(error cannot hash the inputs of $(level))))

views: views/make_views.py
	python3 views/make_views.py

include tools/tools.mk
-include flow/flow.mk
include scripts/checks.mk

# project checks are added here as they are written
CHECKS ?=

check: $(CHECKS)
ifeq ($(strip $(CHECKS)),)
	@echo "make check: no project checks are listed yet" >&2
	@exit 1
endif

# continuous integration, the README's test command: the function checks of both levels run beside
# the layout, then the early sign-off checks and the floorplan checks run on the placed levels
SIGNOFF_JOBS ?= 4
SIGNOFF_OUT = build/signoff

ci:
	$(MAKE) -j 2 ci-function ci-layout
	$(MAKE) -j 2 ci-early-pic_part ci-early-pic_top
	$(MAKE) ci-checks

ci-function:
	signoff run signoff/pic_part.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci_pic_part -j $(SIGNOFF_JOBS)
	signoff run signoff/pic_top.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci_pic_top -j $(SIGNOFF_JOBS)

ci-layout:
	$(MAKE) place-pic_part
	$(MAKE) views-pic_part
	$(MAKE) place-pic_top

ci-early-%:
	signoff run signoff/$*.toml --early build/$*/4_place.def --out $(SIGNOFF_OUT)/ci_$*_early -j $(SIGNOFF_JOBS)

ci-checks:
	$(MAKE) check-floorplan-pic_part check-floorplan-pic_top

.PHONY: ci ci-function ci-layout ci-checks

# the README's pictures, reduced from the flow's full-size ones; run after the flow, which this
# rule does not start
pictures:
	for level in pic_part pic_top; do convert build/$$level/final.png -resize 640x -strip -colors 64 doc/images/$$level.png; done

.PHONY: pictures
