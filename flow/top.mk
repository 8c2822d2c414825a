# Block top flow targets

TOP_DIR     := $(BUILD_DIR)/cre_top
TOP_CONFIG  := $(FLOW_DIR)/cre_top/config.mk
# The top runs alone once the lane is routed, so it takes eight threads as the lane does
TOP_THREADS := 8

TOP_STAGE_MAKE = $(STAGE_MAKE) NUM_CORES=$(TOP_THREADS) FLOW_SCRIPTS=$(FLOW_DIR)/scripts
TOP_ORFS_MAKE  = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) -f Makefile NUM_CORES=$(TOP_THREADS) \
                 DONT_USE_CELLS="$(FLOW_DONT_USE)"

# Lane abstracts
# The top is built against the routed lane's views from synthesis on, because its clock tree lands
# the spine registers on the lane's port registers, whose latency the views state: on run clean-2 the
# tree-stage views read the shortest insertion delay 85 to 144 ps short of the routed lane's (109
# against 194 ps at FF, 184 against 328 ps at SS). CRE_LANE_ABSTRACT_DB may name an earlier lane
# database for a trial or for CI; the second ECO round, the final reports, the views and the sign-off
# read CRE_LANE_FINAL_DB. A placed lane without a clock tree gets a provisional one inside the
# abstract session, which is never written back. The views are written one corner a session.
CRE_LANE_FINAL_DB    ?= $(BUILD_DIR)/cre_lane/6_final.odb
CRE_LANE_ABSTRACT_DB ?= $(CRE_LANE_FINAL_DB)
LANE_VIEWS       := $(TOP_DIR)/lane
LANE_FINAL_VIEWS := $(TOP_DIR)/lane_final

# Views of one lane database. Arguments: folder, database, log prefix.
define lane_views
$(1)/abstract.sum: $(2) FORCE
	$$(call write_stamp,cre_lane,$(FLOW_DIR)/scripts/views.tcl $(FLOW_DIR)/sdc/cre_lane.sdc $(2) $$(wildcard $(2:.odb=.spef)),,SLOW_LIB_FILES FAST_LIB_FILES TYPICAL_LIB_FILES VIEW_INPUT_MAX_TRANSITION,)

$(1)/cre_lane.lef: $(1)/abstract.sum
	@echo "flow: cre_lane abstract from $(2)"
	for corner in fast slow typical; do \
	    $$(TOP_STAGE_MAKE) CONFIG=$(FLOW_DIR)/cre_lane/config.mk INPUT_DB=$(2) ABSTRACT_DIR=$(1) \
	        ABSTRACT_CORNER=$$$$corner SCRIPT=$(FLOW_DIR)/scripts/views.tcl \
	        LOG=$(TOP_DIR)/logs/$(3)_$$$$corner.log run || exit 1; \
	done
endef
$(eval $(call lane_views,$(LANE_VIEWS),$(CRE_LANE_ABSTRACT_DB),0_abstract))
$(eval $(call lane_views,$(LANE_FINAL_VIEWS),$(CRE_LANE_FINAL_DB),5_abstract_final))

# The second ECO round and the final stage read the routed lane's views
LATE_STAGES := 5_4_eco_late 5_5_eco_fix 5_6_swap 6_final
$(foreach stage,$(LATE_STAGES),$(TOP_DIR)/$(stage).sum $(TOP_DIR)/$(stage).odb): \
    private STAGE_MAKE += LANE_VIEWS=$(LANE_FINAL_VIEWS)
# The second ECO round keeps a hold margin at the lanes' clock pins (see flow/scripts/eco.tcl).
LANE_HOLD_MARGIN := 20
LATE_SETTINGS := LANE_HOLD_MARGIN=$(LANE_HOLD_MARGIN)
$(TOP_DIR)/5_4_eco_late.sum $(TOP_DIR)/5_4_eco_late.odb: private STAGE_MAKE += $(LATE_SETTINGS)
$(TOP_DIR)/5_4_eco_late.sum: $(LANE_FINAL_VIEWS)/cre_lane.lef

# Synthesis with the lane as a black box
$(TOP_DIR)/1_synth.sum: $(LANE_VIEWS)/cre_lane.lef FORCE
	$(call write_stamp,cre_top,$(FLOW_DIR)/scripts/synth.tcl $(FLOW_DIR)/sdc/cre_top.sdc,SYNTH_ CLOCK_GATE_ ABC_,ADDER_MAP_FILE CORNER ASAP7_USE_VT,VERILOG_FILES ADDITIONAL_LIBS)

$(TOP_DIR)/1_synth.v: $(TOP_DIR)/1_synth.sum
	@echo "flow: cre_top synthesis"
	$(TOP_ORFS_MAKE) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_DIR)/orfs do-yosys-canonicalize do-yosys
	cp $(TOP_DIR)/orfs/results/asap7/cre_top/base/1_2_yosys.v $@
	cp $(TOP_DIR)/orfs/reports/asap7/cre_top/base/synth_stat.txt $(TOP_DIR)/synth_stat.txt

# One OpenROAD stage of the top. Arguments: stage, script, previous database, settings prefixes,
# extra files.
define top_stage
$(TOP_DIR)/$(1).sum: $(TOP_DIR)/$(3) FORCE
	$$(call write_stamp,cre_top,$(FLOW_DIR)/scripts/$(2) $(FLOW_DIR)/scripts/open.tcl $(TOP_DIR)/$(3) $(5),$(4),,ADDITIONAL_LEFS LANE_LIBS)

$(TOP_DIR)/$(1).odb: $(TOP_DIR)/$(1).sum
	@echo "flow: cre_top $(1)"
	$$(TOP_STAGE_MAKE) CONFIG=$(TOP_CONFIG) LEVEL=cre_top LEVEL_DIR=$(TOP_DIR) \
	    INPUT_DB=$(TOP_DIR)/$(3) OUTPUT_DB=$$@ STAGE=$(1) \
	    SCRIPT=$(FLOW_DIR)/scripts/$(2) LOG=$(TOP_DIR)/logs/$(1).log run
endef

TOP_SDC := $(FLOW_DIR)/sdc/cre_top.sdc

$(eval $(call top_stage,2_1_floorplan,top_floorplan.tcl,1_synth.v,FLOORPLAN_,))
$(eval $(call top_stage,2_2_lanes,top_lanes.tcl,2_1_floorplan.odb,,))
$(eval $(call top_stage,2_3_scan_swap,scan_swap.tcl,2_2_lanes.odb,,))
$(eval $(call top_stage,2_4_tapcell,tapcell.tcl,2_3_scan_swap.odb,TAP_,))
$(eval $(call top_stage,2_5_pdn,top_pdn.tcl,2_4_tapcell.odb,PDN_,))
$(eval $(call top_stage,2_6_pins,top_pins.tcl,2_5_pdn.odb,PINS_,))
$(eval $(call top_stage,3_1_global_place,top_global_place.tcl,2_6_pins.odb,PLACE_,$(TOP_SDC)))
$(eval $(call top_stage,3_2_scan_stitch,top_scan_stitch.tcl,3_1_global_place.odb,SCAN_,))
$(eval $(call top_stage,3_3_detail_place,top_detail_place.tcl,3_2_scan_stitch.odb,PLACE_ SCAN_ENABLE_ REPAIR_DONT_USE,$(TOP_SDC) $(FLOW_DIR)/scripts/top_wrap.tcl))
$(eval $(call top_stage,3_4_repair,top_repair.tcl,3_3_detail_place.odb,REPAIR_ PLACE_MAX_WIRE,$(TOP_SDC) $(FLOW_DIR)/scripts/top_wrap.tcl))

$(TOP_DIR)/3_place.odb: $(TOP_DIR)/3_4_repair.odb
	cp $< $@

$(eval $(call top_stage,4_1_cts,top_cts.tcl,3_place.odb,CTS_ CLOCK_ DETAIL_ REPAIR_,$(TOP_SDC) $(FLOW_DIR)/scripts/top_wrap.tcl $(FLOW_DIR)/scripts/clock_balance.tcl $(LANE_VIEWS)/cre_lane_slow.clock))
$(eval $(call top_stage,4_2_clock,top_clock_ports.tcl,4_1_cts.odb,CLOCK_ CTS_ REPAIR_ DETAIL_,$(TOP_SDC) $(FLOW_DIR)/scripts/top_wrap.tcl))
$(eval $(call top_stage,5_1_grt,top_global_route.tcl,4_2_clock.odb,REPAIR_ ROUTE_ GRT_,$(TOP_SDC) $(FLOW_DIR)/scripts/top_wrap.tcl $(FLOW_DIR)/scripts/global_route.tcl))
$(eval $(call top_stage,5_2_route,detail_route.tcl,5_1_grt.odb,ROUTE_ DRT_,))
$(eval $(call top_stage,5_3_eco,top_eco.tcl,5_2_route.odb,ECO_ ROUTE_ DRT_ REPAIR_DONT_USE,$(TOP_SDC) $(FLOW_DIR)/scripts/top_wrap.tcl $(FLOW_DIR)/scripts/eco.tcl $(FLOW_DIR)/scripts/extract.tcl))
$(eval $(call top_stage,5_4_eco_late,top_eco.tcl,5_3_eco.odb,ECO_ ROUTE_ DRT_ LANE_HOLD_ REPAIR_DONT_USE,$(TOP_SDC) $(FLOW_DIR)/scripts/top_wrap.tcl $(FLOW_DIR)/scripts/eco.tcl $(FLOW_DIR)/scripts/extract.tcl))
# Fix ECO: the first ECO round's route stopped on DRT-1231 at one pin, took the wires off the 5,700 nets
# within 3 um of its changed cells and ended with 324 router markers on the spine (run top-ss); the
# sign-off run of top-ss found _01906_ open among them, with no marker of its own. This round routes
# the markers' nets and that net again, and meets a pin without access by the nets of its cell alone.
TOP_FIX_SETTINGS := TOP_FIX_NETS=_01906_ TOP_FIX_DRC=$(TOP_DIR)/reports/5_3_eco_drc.rpt
$(TOP_DIR)/5_5_eco_fix.sum $(TOP_DIR)/5_5_eco_fix.odb: private STAGE_MAKE += $(LATE_SETTINGS) $(TOP_FIX_SETTINGS)
$(eval $(call top_stage,5_5_eco_fix,top_eco_fix.tcl,5_4_eco_late.odb,ECO_ ROUTE_ DRT_ LANE_HOLD_ REPAIR_DONT_USE TOP_FIX_,$(TOP_SDC) $(FLOW_DIR)/scripts/top_wrap.tcl $(FLOW_DIR)/scripts/eco_fix.tcl $(FLOW_DIR)/scripts/extract.tcl $(TOP_DIR)/reports/5_3_eco_drc.rpt))
# Threshold-voltage swaps on the fix round's routed database, which keep every wire (see
# flow/scripts/top_swap.tcl)
$(eval $(call top_stage,5_6_swap,top_swap.tcl,5_5_eco_fix.odb,TOP_SWAP_,$(TOP_SDC) $(FLOW_DIR)/scripts/vt_swap_check.tcl $(FLOW_DIR)/scripts/extract.tcl))
$(eval $(call top_stage,6_final,final.tcl,5_6_swap.odb,FILL_,$(TOP_SDC)))

$(TOP_DIR)/6_final.gds: $(TOP_DIR)/6_final.odb $(BUILD_DIR)/cre_lane/6_final.gds
	$(call stream_gds,cre_top,$(TOP_DIR))

# Hand-off views of the top, one corner a session
TOP_VIEWS := $(TOP_DIR)/views
$(TOP_VIEWS)/cre_top.lef: $(TOP_DIR)/6_final.odb
	@echo "flow: cre_top views"
	for corner in fast slow typical; do \
	    $(TOP_STAGE_MAKE) CONFIG=$(TOP_CONFIG) LANE_VIEWS=$(LANE_FINAL_VIEWS) INPUT_DB=$< ABSTRACT_DIR=$(TOP_VIEWS) ABSTRACT_CORNER=$$corner \
	        SCRIPT=$(FLOW_DIR)/scripts/views.tcl LOG=$(TOP_DIR)/logs/6_views_$$corner.log run || exit 1; \
	done

# Layout picture
$(TOP_DIR)/3_place.png: $(TOP_DIR)/3_place.odb $(FLOW_DIR)/scripts/top_image.tcl
	@echo "flow: cre_top picture"
	QT_QPA_PLATFORM=offscreen $(TOP_STAGE_MAKE) CONFIG=$(TOP_CONFIG) INPUT_DB=$< IMAGE=$@ IMAGE_WIDTH=1800 \
	    SCRIPT=$(FLOW_DIR)/scripts/top_image.tcl LOG=$(TOP_DIR)/logs/3_place_image.log run

.PHONY: cre_top-abstract cre_top-abstract-final cre_top-synth cre_top-floorplan cre_top-place cre_top-cts cre_top-route cre_top-eco cre_top-final
cre_top-abstract: $(LANE_VIEWS)/cre_lane.lef
cre_top-abstract-final: $(LANE_FINAL_VIEWS)/cre_lane.lef
cre_top-synth: $(TOP_DIR)/1_synth.v
cre_top-floorplan: $(TOP_DIR)/2_6_pins.odb
cre_top-place: $(TOP_DIR)/3_place.odb $(TOP_DIR)/3_place.png
cre_top-cts: $(TOP_DIR)/4_2_clock.odb
cre_top-route: $(TOP_DIR)/5_2_route.odb
cre_top-eco: $(TOP_DIR)/5_3_eco.odb
cre_top-final: $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.gds $(TOP_VIEWS)/cre_top.lef

synth: cre_top-synth
floorplan: cre_top-floorplan
place: cre_top-place

final: cre_top-final
