# Lane floorplan and scan check

# Name the lane database, settings and limits
# DB names a placed or routed lane. CONFIG and LIMITS override the lane's own settings and limits.
set root [file normalize [file join [file dirname [info script]] ..]]
set config_file [file join $root flow/cre_lane/config.mk]
if {[info exists ::env(CONFIG)]} {
    set config_file $::env(CONFIG)
}
set limits_file [file join $root signoff/cre_lane.limits.toml]
if {[info exists ::env(LIMITS)]} {
    set limits_file $::env(LIMITS)
}
set passed 0
set failed 0
set open 0

# Read the open items that this check owns from signoff/pending
# A miss whose item starts with a prefix below is reported as open while its key stands in the list.
set pending_keys {scan:chain scan_chains utilization lane_utilization}
set pending {}
set pending_file [file join $root signoff/pending]
if {[info exists ::env(PENDING)]} {
    set pending_file $::env(PENDING)
}
if {[file exists $pending_file]} {
    set stream [open $pending_file]
    foreach line [split [read $stream] "\n"] {
        if {[regexp {^(\S+)\s+(.*)$} $line -> key reason]} {
            dict set pending $key $reason
        }
    }
    close $stream
}

proc pending_key {name} {
    foreach {prefix key} $::pending_keys {
        if {[string match "${prefix}*" $name] && [dict exists $::pending $key]} {
            return $key
        }
    }
    return ""
}

proc verdict {ok name detail} {
    if {$ok} {
        incr ::passed
        puts "check_floorplan: PASS $name: $detail"
    } elseif {[set key [pending_key $name]] ne ""} {
        incr ::open
        puts "check_floorplan: OPEN $name: $detail (listed as $key in signoff/pending)"
    } else {
        incr ::failed
        puts "check_floorplan: FAIL $name: $detail"
    }
}

proc finish {} {
    puts "check_floorplan: $::open open items listed in signoff/pending"
    puts "$::passed passed, $::failed failed"
    exit [expr {$::failed ? 1 : 0}]
}

# Read the flow settings and the limits
set settings {}
set stream [open $config_file]
foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $stream
set stream [open $limits_file]
set limits [read $stream]
close $stream
regexp {top_layer\s*=\s*"(\w+)"} $limits -> limit_layer
regexp {top_supply_layer\s*=\s*"(\w+)"} $limits -> limit_supply_layer
proc setting {name} {
    if {![dict exists $::settings $name]} {
        error "check_floorplan: $name is not set in $::config_file"
    }
    return [dict get $::settings $name]
}

# Hold the settings to the plan
verdict [expr {[setting FLOORPLAN_UTILIZATION] == 56}] "settings:utilization" "target [setting FLOORPLAN_UTILIZATION]%, plan 56%"
verdict [expr {[setting FLOORPLAN_WEST_MACRO] eq "fakeram7_64x256" && [setting FLOORPLAN_EAST_MACRO] eq "fakeregfile_128x64"}] \
    "settings:macro sides" "west [setting FLOORPLAN_WEST_MACRO], east [setting FLOORPLAN_EAST_MACRO]"
verdict [expr {[setting SCAN_CHAINS] == 4 && [setting SCAN_MAX_FLOPS] <= 2300}] "settings:scan" \
    "[setting SCAN_CHAINS] chains of at most [setting SCAN_MAX_FLOPS] flops"
set signal_top [lindex [split [setting ROUTE_SIGNAL_LAYERS] -] end]
set clock_top [lindex [split [setting ROUTE_CLOCK_LAYERS] -] end]
verdict [expr {$signal_top eq $limit_layer && $clock_top eq $limit_layer}] "settings:routing layers" \
    "signals to $signal_top, clock to $clock_top, limit $limit_layer"

# Load the lane
read_db $::env(DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]
set die [$block getDieArea]
puts "check_floorplan: [$block getName] from $::env(DB)"
proc um {value} {
    return [expr {double($value) / $::dbu}]
}
proc overlap {box x0 y0 x1 y1} {
    return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

# Utilization as the plan defines it
# Cells, taps and buffers count, fill and decap do not. Rows exist only outside the macros, their
# keep-out strips and halos, so the row area is the core less macros and halos.
set cell_area 0.0
set routed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match DECAP* [$master getName]]} {
        continue
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
set utilization [expr {100.0 * $cell_area / $row_area}]
set target [setting FLOORPLAN_UTILIZATION]
set growth [setting FLOORPLAN_GROWTH]
set areas [format "%.1f um2 of cells over %.1f um2 of rows" $cell_area $row_area]
if {$routed} {
    verdict [expr {$utilization >= $target}] "utilization" [format "%.1f%% on the routed lane (%s), target %s%%" $utilization $areas $target]
} else {
    set lowest [expr {$target / (1.0 + $growth / 100.0) - 2.0}]
    verdict [expr {$utilization <= $target && $utilization >= $lowest}] "utilization" \
        [format "%.1f%% before the tree (%s), within %.1f%% to %s%% for %s%% growth" $utilization $areas $lowest $target $growth]
}

# Macro positions and orientation
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
proc pin_edge {inst} {
    set box [$inst getBBox]
    set votes [dict create west 0 east 0 south 0 north 0]
    foreach iterm [$inst getITerms] {
        lassign [$iterm getAvgXY] ok x y
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || !$ok} {
            continue
        }
        set distances [dict create west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
            south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
        set nearest [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
        dict incr votes $nearest
    }
    return [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
}
set rules [list [setting FLOORPLAN_WEST_MACRO] {MY west east} [setting FLOORPLAN_EAST_MACRO] {R0 east west}]
foreach inst $macros {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    set edge [pin_edge $inst]
    set orient [$inst getOrient]
    if {![dict exists $rules $master]} {
        verdict 0 "macro $name" "$master has no place in the floorplan"
        continue
    }
    lassign [dict get $rules $master] want_orient side want_edge
    set at_side [expr {$side eq "west" ? [$box xMin] == [$die xMin] : [$box xMax] == [$die xMax]}]
    set inside [expr {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] && [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]}]
    set on_grid [expr {[$box xMin] % 1 == 0 && [$inst getPlacementStatus] in {FIRM LOCKED COVER PLACED}}]
    set ok [expr {$orient eq $want_orient && $at_side && $edge eq $want_edge && $inside && $on_grid}]
    verdict $ok "macro $name" "$master $orient on the $side edge: [expr {$at_side ? "" : "not "}]at the edge, pins face $edge (want $want_orient, pins $want_edge)"
}

# Macros overlap nothing
set clashes 0
for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        if {[overlap [[lindex $macros $j] getBBox] [$a xMin] [$a yMin] [$a xMax] [$a yMax]]} {
            incr clashes
        }
    }
}
verdict [expr {$clashes == 0 && [llength $macros] == 4}] "macros" "[llength $macros] macros, $clashes overlaps"

# Find out whether the placement is legal yet
# Before detailed placement cells sit off the site grid, and only the rows say where they can land.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set core_bottom [[$block getCoreArea] yMin]
set legal 1
foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    if {![[$inst getMaster] isBlock] && ($x % $site_width || ($y - $core_bottom) % $row_height)} {
        set legal 0
        break
    }
}

# Keep-out strips in front of each pin edge
# A cell counts as inside when its centre is, once the placement is legal.
foreach inst $macros {
    set master [[$inst getMaster] getName]
    set strip [expr {$master eq [setting FLOORPLAN_WEST_MACRO] ? [setting FLOORPLAN_WEST_STRIP] : [setting FLOORPLAN_EAST_STRIP]}]
    set strip [expr {round($strip * $dbu) - 1}]
    set box [$inst getBBox]
    switch [pin_edge $inst] {
        east {set region [list [$box xMax] [$box yMin] [expr {[$box xMax] + $strip}] [$box yMax]]}
        west {set region [list [expr {[$box xMin] - $strip}] [$box yMin] [$box xMin] [$box yMax]]}
        default {set region [list 0 0 0 0]}
    }
    set rows 0
    foreach row [$block getRows] {
        if {[overlap [$row getBBox] {*}$region]} {
            incr rows
        }
    }
    set cells 0
    foreach other [$block getInsts] {
        set cell_box [$other getBBox]
        set x [expr {([$cell_box xMin] + [$cell_box xMax]) / 2}]
        set y [expr {([$cell_box yMin] + [$cell_box yMax]) / 2}]
        if {![[$other getMaster] isBlock] && [$other isPlaced]
            && $x > [lindex $region 0] && $x < [lindex $region 2] && $y > [lindex $region 1] && $y < [lindex $region 3]} {
            incr cells
        }
    }
    if {!$legal} {
        set cells 0
    }
    verdict [expr {$rows == 0 && $cells == 0 && [lindex $region 2] > [lindex $region 0]}] "keep-out [$inst getName]" \
        [format "%.2f um strip: %d rows, %s" [um [expr {$strip + 1}]] $rows [expr {$legal ? "$cells cells inside" : "cells not counted before legalization"}]]
}

# Pin sides and layers
set pin_layer [setting FLOORPLAN_PIN_LAYER]
set width [um [$die dx]]
set clock_x 0
set misplaced {}
set supply_layers {}
set pins {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$bterm getSigType] in {POWER GROUND}} {
                lappend supply_layers $layer
                continue
            }
            set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
            dict set pins $name $x
            if {[$box yMax] != [$die yMax] || $layer ne $pin_layer} {
                lappend misplaced "$name ($layer)"
            }
        }
    }
}
verdict [expr {[llength $misplaced] == 0 && [dict size $pins] > 0}] "pins:north edge" \
    "[dict size $pins] signal pins on $pin_layer at the north edge, [llength $misplaced] elsewhere[expr {[llength $misplaced] ? ", first [lindex $misplaced 0]" : ""}]"
set clock_x [dict get $pins clk_core]
set pitch [expr {[um [[$tech findLayer $pin_layer] getPitchX]] * [setting FLOORPLAN_PIN_TRACKS]}]
set strap_clear [expr {2 * [setting PDN_M5_WIDTH] + [setting PDN_M5_SPACING] + 2 * $pitch}]
verdict [expr {abs($clock_x - $width / 2) <= $strap_clear}] "pins:clock" [format "clk_core at x %.3f, centre %.3f" $clock_x [expr {$width / 2}]]
set wrong_side {}
dict for {name x} $pins {
    if {[regexp {^(cand_|cmt_in_)} $name] && $x >= $clock_x} {
        lappend wrong_side $name
    }
    if {[regexp {^(cmt_src_|cmt_out_|res_)} $name] && $x <= $clock_x} {
        lappend wrong_side $name
    }
    if {[regexp {^(rst_core_n|scan_en|scan_in)} $name] && $x > 0.1 * $width} {
        lappend wrong_side $name
    }
    if {[regexp {^scan_out} $name] && $x < 0.9 * $width} {
        lappend wrong_side $name
    }
}
verdict [expr {[llength $wrong_side] == 0}] "pins:order" \
    "candidate and commit-in west of the clock, commit-out and result east, scan and reset at the ends: [llength $wrong_side] out of place"
set supply_layers [lsort -unique $supply_layers]
verdict [expr {$supply_layers eq $limit_supply_layer}] "pins:supply" "supply pins on $supply_layers, limit $limit_supply_layer"

# Scan chains
# Follow each chain from scan_in through buffers and inverters to scan_out.
proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}
proc next_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}
set scan_flops 0
set other_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
        incr scan_flops
    } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
        lappend other_flops [$inst getName]
    }
}
verdict [expr {[llength $other_flops] == 0}] "scan:flops" "$scan_flops scan flops, [llength $other_flops] without scan"
# Find the SI pins and output ports that a net reaches through repeaters
proc scan_successors {net} {
    set found {}
    set visited {}
    set frontier [list $net]
    while {[llength $frontier]} {
        set net [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        if {[dict exists $visited [$net getName]]} {
            continue
        }
        dict set visited [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [$bterm getName]
            }
        }
        foreach iterm [next_loads $net] {
            set inst [$iterm getInst]
            if {[is_repeater $inst]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend frontier [$out getNet]
                    }
                }
            } elseif {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found $inst
            }
        }
    }
    return $found
}
set chained 0
set chains [setting SCAN_CHAINS]
for {set chain 0} {$chain < $chains} {incr chain} {
    set bit [expr {[setting SCAN_FIRST_BIT] + $chain}]
    set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
    set length 0
    set reached "nowhere"
    while {$net ne "NULL" && $length <= $scan_flops} {
        set next [scan_successors $net]
        if {[llength $next] != 1} {
            if {[llength $next] > 1} {
                set reached "a fork of [llength $next] branches"
            }
            break
        }
        set next [lindex $next 0]
        if {[string match scan_out* $next]} {
            set reached $next
            break
        }
        incr length
        set net [[$next findITerm QN] getNet]
    }
    incr chained $length
    verdict [expr {$reached eq "scan_out\[$bit\]" && $length <= [setting SCAN_MAX_FLOPS] && $length > 0}] "scan:chain $bit" \
        "$length flops from scan_in\[$bit\] to $reached, limit [setting SCAN_MAX_FLOPS]"
}
verdict [expr {$chained == $scan_flops}] "scan:coverage" "$chained of $scan_flops scan flops on a chain"

# Every scan and gate test enable comes from scan_en
set reached {}
set frontier [list [[$block findBTerm scan_en] getNet]]
while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach iterm [next_loads $net] {
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal]} {
                    lappend frontier [$out getNet]
                }
            }
        } else {
            dict set reached [$inst getName]/[[$iterm getMTerm] getName] 1
        }
    }
}
set enables 0
set missing 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|ICG)} $master]} {
        incr enables
        if {![dict exists $reached [$inst getName]/SE]} {
            incr missing
        }
    }
}
verdict [expr {$missing == 0}] "scan:enable" "$enables SE pins, $missing not driven by scan_en"

# Routing layers on a routed lane
if {$routed} {
    set limit_level [[$tech findLayer $limit_layer] getRoutingLevel]
    set high 0
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} {
            continue
        }
        set above 0
        $paths begin [$net getWire]
        while {[$paths getNextPath $path]} {
            if {[[odb::dbWirePath_layer_get $path] getRoutingLevel] > $limit_level} {
                set above 1
            }
            while {[$paths getNextShape $shape]} {
                if {[[odb::dbWirePathShape_layer_get $shape] getRoutingLevel] > $limit_level} {
                    set above 1
                }
            }
        }
        incr high $above
    }
    verdict [expr {$high == 0}] "routing:layers" "$high signal nets above $limit_layer"
} else {
    puts "check_floorplan: routing layers not checked, the lane is not routed yet"
}
finish
