# Threshold-voltage swaps on the routed top, after the fix ECO round
#
# The ECO rounds' setup repair times the nets that it changes on estimates, and their route comes out
# slower: on top-ss-fix2 the fix round repaired the bus stage's paths into the lanes to +5.3 ps and
# its extraction after the route read -6.4 ps (u_bus_stage.out_data[249] to u_lane3). A cell and its
# other-threshold twin share their outline and pins in this kit, so a swap with odb's swapMaster keeps
# every cell in its place and every wire as it is, and the routed database's extraction still holds.
#
# First the drivers of pins over their slew limit go to their SLVT twins. Then each round takes the
# setup paths at the slow corner with less than TOP_SWAP_MARGIN ps of slack on that
# extraction, with the SDC's uncertainties, and swaps every cell on their data paths that is not SLVT yet
# and has an SLVT twin that is not barred (DONT_USE_CELLS) to that twin. Cells that drive a clock net
# are left alone. A round that takes the worst hold slack below its value before the stage is undone
# and ends the stage. The stage fails on any change other than a same-outline swap, and on any wire
# that changed.

source $::env(FLOW_SCRIPTS)/open.tcl
source $::env(FLOW_SCRIPTS)/vt_swap_check.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set prefix [file rootname $::env(OUTPUT_DB)]
set db [ord::get_db]

# Extract the routed wires in a session of its own (see flow/scripts/extract.tcl)
set ::env(EXTRACT_SPEF) ${prefix}_before.spef
exec openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit $::env(FLOW_SCRIPTS)/extract.tcl \
    >@ stdout 2>@ stderr
foreach corner {slow fast} {
    read_spef -corner $corner ${prefix}_before.spef
}

# Worst slack in ps, setup (max) or hold (min)
proc worst_slack {min_max} {
    set ends [find_timing_paths -path_delay $min_max -group_path_count 1]
    if {![llength $ends]} {
        error "swap: no $min_max path to time"
    }
    return [get_property [lindex $ends 0] slack]
}

# The SLVT twin of a cell, or NULL where it has none or it is barred (set_dont_use)
proc slvt_twin {master} {
    set name [$master getName]
    if {![regexp {_(L|R)$} $name]} {
        return NULL
    }
    set twin [regsub {_(L|R)$} $name _SL]
    set cells [get_lib_cells -quiet */$twin]
    if {![llength $cells] || [get_property [lindex $cells 0] dont_use]} {
        return NULL
    }
    return [$::db findMaster $twin]
}

# A cell that drives a clock net is part of the tree
proc drives_clock {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

set margin $::env(TOP_SWAP_MARGIN)
set hold_before [worst_slack min]
set setup_before [worst_slack max]
puts [format "swap: before, setup %.2f ps, hold %.2f ps" $setup_before $hold_before]
set before_cells [record_cells $block]
set before_wires [record_wires $block]

# Drivers of pins over their slew limit first
# The fix round's route left u_lane5/res_ack at 80.01 ps against the lanes' 80 ps input limit on
# top-ss-fix2. The drivers of such pins go to their SLVT twins, unless that takes hold below its value
# before.
proc slew_violators {} {
    with_output_to_variable text {
        report_check_types -max_slew -violators
    }
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        } elseif {[string match *VIOLATED* $line]} {
            error "swap: unparsed line of the slew report: $line"
        }
    }
    return [lsort -unique $pins]
}
set total 0
set over [slew_violators]
set candidates [dict create]
foreach name $over {
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction==output"] {
        set inst_name [get_full_name [get_cells -of_objects $driver]]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL" || [[$inst getMaster] getType] ne "CORE" || [drives_clock $inst]} {
            continue
        }
        set twin [slvt_twin [$inst getMaster]]
        if {$twin ne "NULL"} {
            dict set candidates $inst_name [list $inst [[$inst getMaster] getName] $twin]
        }
    }
}
if {[dict size $candidates]} {
    dict for {name entry} $candidates {
        lassign $entry inst old twin
        if {![$inst swapMaster $twin]} {
            error "swap: swapMaster refused $name to [$twin getName]"
        }
    }
    set hold [worst_slack min]
    if {$hold < $hold_before} {
        dict for {name entry} $candidates {
            lassign $entry inst old twin
            $inst swapMaster [$db findMaster $old]
        }
        puts [format "swap: slew swaps undone: hold %.2f ps, under %.2f ps before" $hold $hold_before]
    } else {
        incr total [dict size $candidates]
    }
}
puts "swap: [llength $over] pins over their slew limit ([join $over {, }]), [dict size $candidates] drivers listed for SLVT, [llength [slew_violators]] pins over after"

set rounds $::env(TOP_SWAP_ROUNDS)
for {set round 1} {$round <= $rounds} {incr round} {
    set worst [worst_slack max]
    if {$worst >= $margin} {
        puts [format "swap: round %d, setup %.2f ps meets the margin of %s ps" $round $worst $margin]
        break
    }
    set candidates [dict create]
    set paths [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $margin -sort_by_slack]
    foreach path $paths {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[catch {get_cells -quiet -of_objects $pin} cell] || ![llength $cell]} {
                continue
            }
            set inst_name [get_full_name $cell]
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL" || [[$inst getMaster] getType] ne "CORE" || [drives_clock $inst]} {
                continue
            }
            set twin [slvt_twin [$inst getMaster]]
            if {$twin ne "NULL"} {
                dict set candidates $inst_name [list $inst [[$inst getMaster] getName] $twin]
            }
        }
    }
    if {![dict size $candidates]} {
        puts [format "swap: round %d, setup %.2f ps on %d paths, no cell left to swap" $round $worst [llength $paths]]
        break
    }
    dict for {name entry} $candidates {
        lassign $entry inst old twin
        if {![$inst swapMaster $twin]} {
            error "swap: swapMaster refused $name to [$twin getName]"
        }
    }
    set setup [worst_slack max]
    set hold [worst_slack min]
    if {$hold < $hold_before} {
        dict for {name entry} $candidates {
            lassign $entry inst old twin
            if {![$inst swapMaster [$db findMaster $old]]} {
                error "swap: swapMaster refused to undo $name"
            }
        }
        puts [format "swap: round %d undone: %d swaps took hold to %.2f ps, under %.2f ps before" \
            $round [dict size $candidates] $hold $hold_before]
        break
    }
    incr total [dict size $candidates]
    puts [format "swap: round %d, %d paths under %s ps, %d cells swapped, setup %.2f ps, hold %.2f ps" \
        $round [llength $paths] $margin [dict size $candidates] $setup $hold]
}

# Only same-outline swaps, and no wire changed
if {[catch {check_vt_swaps $block $before_cells} result]} {
    error "swap: $result"
}
if {[catch {check_wires $block $before_wires} message]} {
    error "swap: $message"
}
lassign $result swapped cells slvt
if {$swapped != $total} {
    error "swap: $total swaps kept, but $swapped cells differ from their masters before"
}
puts [format "swap: %d cells swapped to SLVT; placement and wires unchanged; %.1f%% of %d core cells SLVT" \
    $swapped [expr {100.0 * $slvt / max($cells, 1)}] $cells]
write_db $::env(OUTPUT_DB)

puts "swap: after the swaps (the extraction before them still holds)"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators
