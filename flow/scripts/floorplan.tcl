# Lane floorplan

source $::env(FLOW_SCRIPTS)/open.tcl
set db [ord::get_db]

# Tidy the netlist
remove_buffers
set tie_lo [lindex $::env(TIELO_CELL_AND_PORT) 0]
set tie_hi [lindex $::env(TIEHI_CELL_AND_PORT) 0]
repair_tie_fanout -separation 0.5 [get_lib_pins */$tie_lo/[lindex $::env(TIELO_CELL_AND_PORT) 1]]
repair_tie_fanout -separation 0.5 [get_lib_pins */$tie_hi/[lindex $::env(TIEHI_CELL_AND_PORT) 1]]

# Measure the scan netlist
# Every DFFHQN becomes its SDFH twin after the floorplan, so the outline is sized for the twin's area.
set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        incr flops
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
puts [format "floorplan: scan netlist %.1f um2 of cells, %d flops" $cell_area $flops]

# Find the macros
proc macros_of {master_name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}
set west_macros [macros_of $::env(FLOORPLAN_WEST_MACRO)]
set east_macros [macros_of $::env(FLOORPLAN_EAST_MACRO)]
if {![llength $west_macros] || ![llength $east_macros]} {
    error "floorplan: no $::env(FLOORPLAN_WEST_MACRO) or $::env(FLOORPLAN_EAST_MACRO) instance in the netlist"
}
set west_master [[lindex $west_macros 0] getMaster]
set east_master [[lindex $east_macros 0] getMaster]
set west_width [expr {double([$west_master getWidth]) / $dbu}]
set west_height [expr {double([$west_master getHeight]) / $dbu}]
set east_width [expr {double([$east_master getWidth]) / $dbu}]
set east_height [expr {double([$east_master getHeight]) / $dbu}]

# Size the outline
# Each stack blocks its own box, the pin-escape strip in front of it and the halo above it.
set west_strip $::env(FLOORPLAN_WEST_STRIP)
set east_strip $::env(FLOORPLAN_EAST_STRIP)
set halo $::env(FLOORPLAN_MACRO_HALO)
set gap $::env(FLOORPLAN_STACK_GAP)
set west_stack [expr {[llength $west_macros] * ($west_height + $gap) - $gap}]
set east_stack [expr {[llength $east_macros] * ($east_height + $gap) - $gap}]
set blocked [expr {($west_width + $west_strip) * ($west_stack + $halo) + ($east_width + $east_strip) * ($east_stack + $halo)}]
set placeable [expr {$cell_area * (1.0 + $::env(FLOORPLAN_GROWTH) / 100.0) / ($::env(FLOORPLAN_UTILIZATION) / 100.0)}]
foreach lib [$db getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} {
        break
    }
}
set row [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
if {[info exists ::env(FLOORPLAN_OUTLINE)] && $::env(FLOORPLAN_OUTLINE) ne ""} {
    lassign $::env(FLOORPLAN_OUTLINE) width height
} elseif {$::env(FLOORPLAN_SIDE) ne ""} {
    set width $::env(FLOORPLAN_SIDE)
    set height $::env(FLOORPLAN_SIDE)
} else {
    set side [expr {sqrt($placeable + $blocked)}]
    set height [expr {max($side, $west_stack + $halo + $::env(FLOORPLAN_NORTH_BAND))}]
    set width [expr {($placeable + $blocked) / $height}]
}

# Snap to the row and site grid
set height [expr {ceil($height / (2 * $row) - 1e-6) * 2 * $row}]
set width [expr {ceil($width / $site_width - 1e-6) * $site_width}]
puts [format "floorplan: placeable %.1f um2, blocked %.1f um2, outline %.3f x %.3f um" $placeable $blocked $width $height]

# Keep the rails at the south and north core edges inside the die, so their vias survive.
set margin $::env(FLOORPLAN_CORE_MARGIN)
set die_height [expr {$height + 2 * $margin}]
initialize_floorplan -die_area [list 0 0 $width $die_height] -core_area [list 0 $margin $width [expr {$height + $margin}]] \
    -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# Stack the coefficient buffers on the west edge, mirrored so that their pins face east
set y $margin
foreach inst $west_macros {
    place_macro -macro_name [$inst getName] -location [list 0 $y] -orientation MY
    set y [expr {$y + $west_height + $gap}]
}

# Stack the context stores on the east edge, pins facing west
set y $margin
foreach inst $east_macros {
    place_macro -macro_name [$inst getName] -location [list [expr {$width - $east_width}] $y] -orientation R0
    set y [expr {$y + $east_height + $gap}]
}

# Keep the pin edges clear
# A strip in front of each stack's pin edge, for pin escape, and a halo above each stack lose their
# rows and get a hard blockage, which global placement honours. Behind the strip, a band at reduced
# density holds the SRAM input registers and leaves space for their hold buffers after the tree.
proc keep_out {x0 y0 x1 y1} {
    set d [$::block getDefUnits]
    set x0 [expr {round($x0 * $d)}]
    set x1 [expr {round($x1 * $d)}]
    set y0 [expr {round($y0 * $d)}]
    set y1 [expr {round($y1 * $d)}]
    odb::dbBlockage_create $::block $x0 $y0 $x1 $y1
    foreach row [$::block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} {
            continue
        }
        set site [$row getSite]
        set site_width [$site getWidth]
        set name [$row getName]
        set orient [$row getOrient]
        set left [$box xMin]
        set right [$box xMax]
        set y [$box yMin]
        odb::dbRow_destroy $row
        set left_sites [expr {($x0 - $left) / $site_width}]
        if {$left_sites > 0} {
            odb::dbRow_create $::block ${name}_w $site $left $y $orient HORIZONTAL $left_sites $site_width
        }
        set start [expr {$left + int(ceil(double($x1 - $left) / $site_width)) * $site_width}]
        set right_sites [expr {($right - $start) / $site_width}]
        if {$right_sites > 0} {
            odb::dbRow_create $::block ${name}_e $site $start $y $orient HORIZONTAL $right_sites $site_width
        }
    }
}
set band $::env(FLOORPLAN_BAND)
set west_edge $west_width
keep_out 0 0 [expr {$west_edge + $west_strip}] [expr {$margin + $west_stack + $halo}]
set east_edge [expr {$width - $east_width}]
keep_out [expr {$east_edge - $east_strip}] 0 $width [expr {$margin + $east_stack + $halo}]

# Lower the density behind the strips
foreach {x0 x1 y1} [list [expr {$west_edge + $west_strip}] [expr {$west_edge + $west_strip + $band}] [expr {$margin + $west_stack}] \
                         [expr {$east_edge - $east_strip - $band}] [expr {$east_edge - $east_strip}] [expr {$margin + $east_stack}]] {
    set band_blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] 0 [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    $band_blockage setMaxDensity $::env(FLOORPLAN_BAND_DENSITY)
}

# Sort a bus by bit
proc port_names {args} {
    set names {}
    foreach pattern $args {
        set bits {}
        foreach port [get_ports $pattern] {
            set name [get_full_name $port]
            set bit 0
            regexp {\[(\d+)\]$} $name -> bit
            lappend bits [list $bit $name]
        }
        foreach entry [lsort -integer -index 0 $bits] {
            lappend names [lindex $entry 1]
        }
    }
    return $names
}

# Place pins on free tracks
# Pins keep one pin pitch clear of every M5 strap pair. A row of pins starts at x and runs east for a
# positive step, west for a negative one.
set pin_layer $::env(FLOORPLAN_PIN_LAYER)
set track [expr {double([[[$db getTech] findLayer $pin_layer] getPitchX]) / $dbu}]
set track_offset [expr {double([lindex [[$block findTrackGrid [[$db getTech] findLayer $pin_layer]] getGridX] 0]) / $dbu}]
set pin_pitch [expr {$track * $::env(FLOORPLAN_PIN_TRACKS)}]
set strap_span [expr {2 * $::env(PDN_M5_WIDTH) + $::env(PDN_M5_SPACING)}]
proc on_strap {x} {
    set pitch $::env(PDN_M5_PITCH)
    set offset [expr {fmod($x - $::env(PDN_M5_OFFSET) + $pitch, $pitch)}]
    return [expr {$offset > $pitch - $::pin_pitch || $offset < $::strap_span + $::pin_pitch}]
}
proc place_row {names x step} {
    set x [expr {$::track_offset + round(($x - $::track_offset) / $::track) * $::track}]
    foreach name $names {
        while {[on_strap $x]} {
            set x [expr {$x + $step * $::track}]
        }
        if {$x < 0.2 || $x > $::width - 0.2} {
            error "floorplan: the north edge is too short for the port pins"
        }
        place_pin -pin_name $name -layer $::pin_layer -location [list $x $::die_height] -pin_size {0.024 0.192} -force_to_die_boundary
        set x [expr {$x + $step * $::pin_pitch}]
    }
    return $x
}

# Put the clock at the centre of the north edge
set centre [place_row clk_core [expr {$width / 2}] 1]
set centre [expr {$centre - $pin_pitch}]

# Order the port pins as the top's spine carries them
# Candidate and commit input pins stand west of the clock, commit output and result pins east of it.
set west_pins [port_names cand_credit cand_valid cand_bcast cand_snap* cand_data* cmt_in_valid cmt_in_data*]
set east_pins [port_names cmt_src_valid cmt_src_snap* cmt_out_valid cmt_out_data* res_ack res_valid res_data*]
set west_end [place_row [lreverse $west_pins] [expr {$centre - 2 * $pin_pitch}] -1]
set east_end [place_row $east_pins [expr {$centre + 2 * $pin_pitch}] 1]

# Put scan and reset at the ends of the north edge, next to the channels
set first [place_row [port_names rst_core_n scan_en scan_in*] 0.5 1]
set last [place_row [lreverse [port_names scan_out*]] [expr {$width - 0.5}] -1]
if {$first > $west_end || $last < $east_end} {
    error "floorplan: the scan and reset pins overlap the port pins"
}
puts [format "floorplan: port pins from x %.3f to %.3f, clock at %.3f" $west_end $east_end $centre]

# Refuse a port that no group placed
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && ![llength [$bterm getBPins]]} {
        error "floorplan: port [$bterm getName] has no place on the north edge"
    }
}
puts [format "floorplan: %d instances" [llength [$block getInsts]]]
write_db $::env(OUTPUT_DB)
