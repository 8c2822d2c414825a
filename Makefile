# CABAC rate estimator

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_JOBS ?= 8

.PHONY: all handoff cases check-cases model-test model bench ci clean pictures

all: handoff

include flow/flow.mk
include flow/top.mk
include eco/eco_phys.mk

# Hand-off views of both revisions
# Each final stage writes its netlist, SPEF and SDC beside its database.
handoff: cre_lane-final cre_top-abstract-final cre_top-final eco-lane eco-lane-views eco-top

# Vectors
cases:
	$(PYTHON) model/gen_cases.py

check-cases:
	$(PYTHON) scripts/check_cases.py

# Models
model-test:
	$(PYTHON) model/test_model.py

model:
	$(PYTHON) model/cycle_model.py
	bash model/murphi/run.sh

# Testbench and design checks at both levels
bench:
	signoff run signoff/cre_top.toml --only lock,design,bench --out build/signoff-bench/cre_top
	signoff run signoff/cre_lane.toml --only lock,design,bench --out build/signoff-bench/cre_lane

clean:
	rm -rf build/*

# Continuous integration
ci:
	bash scripts/ci.sh

# Layout pictures for the README and the run records
pictures: $(BUILD_DIR)/cre_lane/6_final.odb $(BUILD_DIR)/cre_top/6_final.odb
	cd $(BUILD_DIR) && QT_QPA_PLATFORM=offscreen SHOW_ROUTING=1 INPUT_DB=$(BUILD_DIR)/cre_lane/6_final.odb \
	    IMAGE=$(CURDIR)/runs/cre_lane_route.png IMAGE_WIDTH=600 \
	    openroad -no_init -no_splash -threads 2 -exit $(CURDIR)/flow/scripts/lane_image.tcl
	cd $(BUILD_DIR) && QT_QPA_PLATFORM=offscreen SHOW_ROUTING=1 INPUT_DB=$(BUILD_DIR)/cre_top/6_final.odb \
	    IMAGE=$(CURDIR)/runs/cre_top_route.png IMAGE_WIDTH=900 \
	    openroad -no_init -no_splash -threads 2 -exit $(CURDIR)/flow/scripts/top_image.tcl

# Bump feed points for the top's drop analysis, from its power grid
.PHONY: power-sources
power-sources: $(BUILD_DIR)/cre_top/2_5_pdn.odb
	INPUT_DB=$< SOURCES_FILE=$(CURDIR)/signoff/cre_top.power.toml \
	    openroad -no_init -no_splash -threads 1 -exit $(CURDIR)/scripts/power_sources.tcl

# Sign-off of both revisions: layout to GDS, the sign-off command, then the own checks
# The own checks of both revisions run even when the base's fail, and either failing fails the make.
SIGNOFF_CORES ?= 8
.PHONY: signoff signoff-lane signoff-top signoff-checks eco-signoff eco-signoff-checks
signoff: signoff-lane signoff-top eco-signoff
	bash scripts/signoff_checks.sh base; base=$$?; \
	bash scripts/signoff_checks.sh eco; eco=$$?; \
	test $$base -eq 0 -a $$eco -eq 0

# The lane's run is repeated only when the content of one of its inputs changes
SIGNOFF_LANE_INPUTS = signoff/cre_lane.toml signoff/cre_lane.limits.toml signoff/pending designs/cre_lane.json \
    flow/sdc/cre_lane.sdc $(sort $(wildcard rtl/*.sv tb/*.sv tb/macros/*.sv tests/cases/*.hex)) \
    $(BUILD_DIR)/cre_lane/1_synth.v $(BUILD_DIR)/cre_lane/6_final.odb $(BUILD_DIR)/cre_lane/6_final.gds

signoff-lane: build/signoff/cre_lane/report.json

build/signoff/cre_lane.sum: cre_lane-final FORCE
	@mkdir -p $(@D)
	@{ signoff --version; md5sum $(SIGNOFF_LANE_INPUTS); } | md5sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "signoff: inputs of the lane's run changed"; fi

build/signoff/cre_lane/report.json: build/signoff/cre_lane.sum
	-signoff run signoff/cre_lane.toml -j $(SIGNOFF_CORES) --out build/signoff/cre_lane

signoff-top: cre_top-final signoff-lane
	-signoff run signoff/cre_top.toml -j $(SIGNOFF_CORES) --out build/signoff/cre_top

signoff-checks: signoff-lane signoff-top
	bash scripts/signoff_checks.sh base

# The ECO revision: both levels' runs and the abort runs on the patched sources
eco-signoff: eco-lane-signoff eco-top-signoff eco-bench

eco-signoff-checks: eco-signoff
	bash scripts/signoff_checks.sh eco
