# Lane placement

source $::env(FLOW_SCRIPTS)/open.tcl

# Find the lanes in index order
set lanes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "cre_lane"} {
        if {![regexp {^u_lane(\d)$} [$inst getName] -> index]} {
            error "lanes: unexpected lane instance [$inst getName]"
        }
        lappend lanes [list $index $inst]
    }
}
set lanes [lsort -integer -index 0 $lanes]

set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set master [[lindex $lanes 0 1] getMaster]
set lane_width [expr {double([$master getWidth]) / $dbu}]
set lane_height [expr {double([$master getHeight]) / $dbu}]
set pitch [expr {($core_x1 - $core_x0 - $lane_width) / 3}]

# Place two rows of four
# Lanes 0 to 3 form the south row with their port edge facing north. Lanes 4 to 7 are mirrored
# about the x axis, so their port edges face south across the spine and each pin stands at the same
# x as the pin of the lane below.
foreach entry $lanes {
    lassign $entry index inst
    set x [expr {$core_x0 + ($index % 4) * $pitch}]
    if {$index < 4} {
        set y $core_y0
        set orient R0
    } else {
        set y [expr {$core_y1 - $lane_height}]
        set orient MX
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "lanes: %s %s at (%.3f, %.3f) to (%.3f, %.3f)" [$inst getName] $orient \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# Keep logic out of the channels
# The channels carry only power, clock, scan, reset and repeaters. A soft blockage keeps global
# placement out of them and still lets repair put buffers there.
set spine_y0 [expr {$core_y0 + $lane_height}]
set spine_y1 [expr {$core_y1 - $lane_height}]
foreach {y0 y1} [list $core_y0 $spine_y0 $spine_y1 $core_y1] {
    for {set column 0} {$column < 3} {incr column} {
        set x0 [expr {$core_x0 + $column * $pitch + $lane_width}]
        set x1 [expr {$x0 + $pitch - $lane_width}]
        set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
            [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
        $blockage setSoft
    }
}
puts [format "lanes: spine from y %.3f to %.3f um" $spine_y0 $spine_y1]

# Remove the rows beside the port edges
# The grid's halo keeps the spine's straps off the lanes' port edges, so the rails of those rows
# are fed only from the channels. Cells there dropped 26 to 29% of the supply. The rail on the
# halo's own edge gets no strap either (VSS dropped 8.1% on the next row), so that row goes too.
set halo [expr {round($::env(PDN_LANE_HALO) * $dbu)}]
set south [expr {round($spine_y0 * $dbu)}]
set north [expr {round($spine_y1 * $dbu)}]
set removed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {([$box yMin] >= $south && [$box yMin] <= $south + $halo)
        || ([$box yMax] >= $north - $halo && [$box yMax] <= $north)} {
        odb::dbRow_destroy $row
        incr removed
    }
}
puts "lanes: $removed rows removed beside the port edges"
write_db $::env(OUTPUT_DB)
