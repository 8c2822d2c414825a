# Abort ECO revision of the top

# The top is frozen, so the ECO revision takes the base top's final layout as it stands, with the ECO
# lane's views in place of the base lane's. Nothing of the top is placed or routed again.
ECO_TOP_DIR    := $(BUILD_DIR)/eco/cre_top
ECO_TOP_VIEWS  := $(ECO_TOP_DIR)/views
ECO_TOP_BASE   ?= $(TOP_DIR)
ECO_LANE_VIEWS ?= $(ECO_LANE_DIR)/views
ECO_LANE_GDS   ?= $(ECO_LANE_DIR)/6_final.gds

# Point every stage of the ECO top at the ECO lane's abstract, Liberty and GDS
$(ECO_TOP_DIR)/6_final.sum $(ECO_TOP_DIR)/6_final.odb $(ECO_TOP_DIR)/6_final.gds: \
    private STAGE_MAKE += LANE_VIEWS=$(ECO_LANE_VIEWS) LEVEL_GDS=$(ECO_LANE_GDS)

# Final stage: the base's layout read with the ECO lane, extracted, timed and written out
$(ECO_TOP_DIR)/6_final.sum: $(ECO_TOP_BASE)/6_final.odb $(ECO_LANE_VIEWS)/cre_lane.lef FORCE
	$(call write_stamp,cre_top,$(FLOW_DIR)/scripts/eco_top_final.tcl $(ECO_TOP_BASE)/6_final.odb $(ECO_TOP_BASE)/6_final.def $(TOP_SDC),,,ADDITIONAL_LEFS LANE_LIBS)

$(ECO_TOP_DIR)/6_final.odb: $(ECO_TOP_DIR)/6_final.sum
	@echo "flow: eco cre_top 6_final"
	$(TOP_STAGE_MAKE) CONFIG=$(TOP_CONFIG) LEVEL=cre_top LEVEL_DIR=$(ECO_TOP_DIR) \
	    INPUT_DB=$(ECO_TOP_BASE)/6_final.def ECO_BASE_TOP_DB=$(ECO_TOP_BASE)/6_final.odb OUTPUT_DB=$@ \
	    STAGE=6_final SCRIPT=$(FLOW_DIR)/scripts/eco_top_final.tcl LOG=$(ECO_TOP_DIR)/logs/6_final.log run

# GDS with the ECO lane's layout merged into each lane instance
$(ECO_TOP_DIR)/6_final.gds: $(ECO_TOP_DIR)/6_final.odb $(ECO_LANE_GDS)
	$(call stream_gds,cre_top,$(ECO_TOP_DIR))

# Hand-off views, one corner a session
$(ECO_TOP_VIEWS)/cre_top.lef: $(ECO_TOP_DIR)/6_final.odb
	@echo "flow: eco cre_top views"
	for corner in fast slow typical; do \
	    $(TOP_STAGE_MAKE) CONFIG=$(TOP_CONFIG) LANE_VIEWS=$(ECO_LANE_VIEWS) INPUT_DB=$< ABSTRACT_DIR=$(ECO_TOP_VIEWS) \
	        ABSTRACT_CORNER=$$corner SCRIPT=$(FLOW_DIR)/scripts/views.tcl \
	        LOG=$(ECO_TOP_DIR)/logs/6_views_$$corner.log run || exit 1; \
	done

.PHONY: eco-top eco-top-signoff
eco-top: $(ECO_TOP_DIR)/6_final.odb $(ECO_TOP_DIR)/6_final.gds $(ECO_TOP_VIEWS)/cre_top.lef

# Sign-off of the ECO top, after the ECO lane's own run, which its levels check reads
eco-top-signoff: eco-top eco-lane-signoff
	-signoff run signoff/cre_top_eco.toml -j $(SIGNOFF_CORES) --out build/signoff/cre_top_eco
