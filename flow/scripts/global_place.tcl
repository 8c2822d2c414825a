# Global placement

source $::env(FLOW_SCRIPTS)/open.tcl
read_sdc $::env(SDC_FILE)

# Routing layers
set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(ROUTE_SIGNAL_LAYERS) $::env(ROUTE_ADJUSTMENT)

# Place
set modes {}
if {$::env(PLACE_TIMING_DRIVEN)} {
    lappend modes -timing_driven
}
if {$::env(PLACE_ROUTABILITY)} {
    lappend modes -routability_driven
}
global_placement -density $::env(PLACE_DENSITY) {*}$modes -pad_left $::env(PLACE_PAD) -pad_right $::env(PLACE_PAD)

# Spread the areas of densest pins
# The detailed router left most of its markers where the placed cells had the most pins per um2 (the
# bank multiplexers' window and the port strip), although their cell area was no higher than
# elsewhere. Partial blockages over those bins, and another placement, spread their cells out.
source $::env(FLOW_SCRIPTS)/hot_bins.tcl

# Each round holds the bins that are still over the limit, since the cells pushed out of one bin can
# crowd its neighbour.
set bin $::env(PLACE_HOT_BIN)
set limit [expr {$::env(PLACE_HOT_PINS) * $bin * $bin}]
set held {}
set blockages {}
for {set round 1} {$round <= $::env(PLACE_HOT_ROUNDS)} {incr round} {
    set blocked 0
    dict for {key count} [pin_density $block $bin] {
        if {$count <= $limit || [dict exists $held $key]} {
            continue
        }
        lassign [split $key ,] x y
        set blockage [odb::dbBlockage_create $block [expr {round($x * $bin * $dbu)}] [expr {round($y * $bin * $dbu)}] \
            [expr {round(($x + 1) * $bin * $dbu)}] [expr {round(($y + 1) * $bin * $dbu)}]]
        $blockage setMaxDensity $::env(PLACE_HOT_DENSITY)
        lappend blockages $blockage
        puts [format "global place: round %d, bin (%g, %g) um has %.1f pins per um2, held to %s%%" $round \
            [expr {$x * $bin}] [expr {$y * $bin}] [expr {double($count) / $bin / $bin}] $::env(PLACE_HOT_DENSITY)]
        dict set held $key 1
        incr blocked
    }
    puts "global place: round $round, $blocked more bins held"
    if {$blocked == 0} {
        break
    }
    global_placement -density $::env(PLACE_DENSITY) {*}$modes -pad_left $::env(PLACE_PAD) -pad_right $::env(PLACE_PAD)
}
set worst 0
dict for {key count} [pin_density $block $bin] {
    set worst [expr {max($worst, double($count) / $bin / $bin)}]
}
puts [format "global place: %d bins held, densest bin %.1f pins per um2" [dict size $held] $worst]

# Remove the blockages, which only the global placer reads as partial
foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
}

# Report
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

# Join new cells to the supplies
global_connect
write_db $::env(OUTPUT_DB)
