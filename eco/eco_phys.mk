# Abort ECO on the routed lane

ECO_PHYS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# The RTL patch and its copy of the sources (eco-src, into $(ECO_SRC))
ECO_PATCH_DIR ?= $(ECO_PHYS_DIR)
ifneq ($(wildcard $(ECO_PATCH_DIR)/eco.mk),)
include $(ECO_PATCH_DIR)/eco.mk
else
ECO_SRC ?= $(BUILD_DIR)/eco/src
.PHONY: eco-src
eco-src:
	@echo "eco: no $(ECO_PATCH_DIR)/eco.mk, so no patched sources"; exit 1
endif

# The base lane's routed database before fill, and its final one for the count
ECO_BASE_DB    ?= $(BUILD_DIR)/cre_lane/5_3_eco.odb
ECO_BASE_FINAL ?= $(BUILD_DIR)/cre_lane/6_final.odb
ECO_LANE_DIR   := $(BUILD_DIR)/eco/cre_lane
ECO_THREADS    := 4

# Cell budget of the ECO in each lane
ECO_MAX_ADDED := 150
ECO_MAX_MOVED := 300

# The base lane's route is clean, so the ECO's route runs to the router's own end (ECO_DRT_END_ITER
# empty). The abort stage takes the wires off the nets of the new cells and of every cell within
# ECO_ABORT_RADIUS um of one; should the router stop on a pin without an access point (DRT-1231), the
# nets of that pin's cell, and then those within the lane's ECO_REROUTE_RADIUS of a new cell, are
# routed again.
ECO_DETAIL_ROUTE ?= 1
ECO_STAGE_SETTINGS := ECO_DRT_END_ITER= ECO_ABORT_RADIUS=1 ECO_DETAIL_ROUTE=$(ECO_DETAIL_ROUTE) \
                      ECO_SYNTH=$(ECO_LANE_DIR)/1_synth.v OPENBLAS_NUM_THREADS=$(ECO_THREADS)

# Synthesis of the patched RTL, with the lane's own settings, into the ECO's folder
.PHONY: eco-lane-synth
eco-lane-synth: eco-src
	$(MAKE) --no-print-directory -f $(FLOW_DIR)/flow.mk BUILD_DIR=$(BUILD_DIR)/eco FLOW_THREADS=$(ECO_THREADS) \
	    CRE_LANE_RTL="$(ECO_SRC)/rtl/cre_pkg.sv $$(ls $(ECO_SRC)/rtl/*.sv | grep -v /cre_pkg.sv | sort | tr '\n' ' ')" \
	    $(ECO_LANE_DIR)/1_synth.v

# One stage in the ECO's folder. Arguments: stage, script, input database, settings prefixes, extra files.
define eco_stage
$(ECO_LANE_DIR)/$(1).sum: $(3) FORCE
$(ECO_LANE_DIR)/$(1).sum: private STAGE_MAKE += $(ECO_STAGE_SETTINGS)
$(ECO_LANE_DIR)/$(1).sum:
	$$(call write_stamp,cre_lane,$(FLOW_DIR)/scripts/$(2) $(FLOW_DIR)/scripts/open.tcl $(3) $(5),$(4))

$(ECO_LANE_DIR)/$(1).odb: $(ECO_LANE_DIR)/$(1).sum
	@echo "flow: eco cre_lane $(1)"
	$(STAGE_MAKE) CONFIG=$(FLOW_DIR)/cre_lane/config.mk NUM_CORES=$(ECO_THREADS) LEVEL=cre_lane \
	    LEVEL_DIR=$(ECO_LANE_DIR) FLOW_SCRIPTS=$(FLOW_DIR)/scripts INPUT_DB=$(3) OUTPUT_DB=$$@ STAGE=$(1) \
	    $(ECO_STAGE_SETTINGS) SCRIPT=$(FLOW_DIR)/scripts/$(2) LOG=$(ECO_LANE_DIR)/logs/$(1).log run
endef

$(ECO_LANE_DIR)/5_4_abort.sum: eco-lane-synth
$(eval $(call eco_stage,5_4_abort,eco_abort.tcl,$(ECO_BASE_DB),ECO_ ROUTE_ DETAIL_,$(FLOW_DIR)/scripts/eco_nets.tcl $(FLOW_DIR)/scripts/eco_cones.py $(CRE_ROOT)/scripts/check_scan_shift.py $(ECO_LANE_DIR)/1_synth.v))
$(eval $(call eco_stage,5_5_abort_route,eco_abort_route.tcl,$(ECO_LANE_DIR)/5_4_abort.odb,ECO_ ROUTE_ DRT_,$(FLOW_DIR)/scripts/eco_nets.tcl))
$(eval $(call eco_stage,6_final,final.tcl,$(ECO_LANE_DIR)/5_5_abort_route.odb,FILL_,$(FLOW_DIR)/sdc/cre_lane.sdc))

$(ECO_LANE_DIR)/6_final.gds: $(ECO_LANE_DIR)/6_final.odb
	$(call stream_gds,cre_lane,$(ECO_LANE_DIR))

# Hand-off views of the ECO lane, one corner a session
$(eval $(call lane_views,$(ECO_LANE_DIR)/views,$(ECO_LANE_DIR)/6_final.odb,eco_abstract))

# Checks: the cell budget against the base lane, and a scan shift through every chain
.PHONY: eco-lane eco-lane-views eco-lane-check eco-lane-scan
eco-lane: $(ECO_LANE_DIR)/6_final.odb $(ECO_LANE_DIR)/6_final.gds
eco-lane-views: $(ECO_LANE_DIR)/views/cre_lane.lef

eco-lane-check: $(ECO_LANE_DIR)/6_final.odb
	$(CRE_ROOT)/scripts/check_eco_cells.tcl -base $(ECO_BASE_FINAL) -eco $< \
	    -max_added $(ECO_MAX_ADDED) -max_moved $(ECO_MAX_MOVED)

eco-lane-scan: $(ECO_LANE_DIR)/6_final.odb
	$(PYTHON) $(CRE_ROOT)/scripts/check_scan_shift.py cre_lane --lane-netlist $(ECO_LANE_DIR)/6_final.v \
	    --work $(BUILD_DIR)/eco/checks/scan_cre_lane

# Sign-off of the ECO lane, repeated only when the content of one of its inputs changes
ECO_SIGNOFF_LANE_INPUTS = signoff/cre_lane_eco.toml signoff/cre_lane.limits.toml signoff/pending \
    designs/cre_lane_eco.json flow/sdc/cre_lane.sdc \
    $(sort $(wildcard $(ECO_SRC)/rtl/*.sv $(ECO_SRC)/tb/*.sv $(ECO_SRC)/tests/cases/*.hex tb/macros/*.sv)) \
    $(ECO_LANE_DIR)/1_synth.v $(ECO_LANE_DIR)/6_final.odb $(ECO_LANE_DIR)/6_final.gds $(ECO_BASE_FINAL)

.PHONY: eco-lane-signoff
eco-lane-signoff: build/signoff/cre_lane_eco/report.json

build/signoff/cre_lane_eco.sum: eco-lane FORCE
	@mkdir -p $(@D)
	@{ signoff --version; md5sum $(ECO_SIGNOFF_LANE_INPUTS); } | md5sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "signoff: inputs of the ECO lane's run changed"; fi

build/signoff/cre_lane_eco/report.json: build/signoff/cre_lane_eco.sum
	-signoff run signoff/cre_lane_eco.toml -j $(SIGNOFF_CORES) --out build/signoff/cre_lane_eco

# The ECO revision of the top
include $(ECO_PHYS_DIR)/eco_top.mk
