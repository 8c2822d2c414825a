# Threshold-voltage swaps for the swap-only ECO, listed in a session of its own
#
# In this OpenROAD the resizer's swaps take the wires off the swapped cells' nets (run lane-k: 5,197
# nets open), so the resizer runs here, in a session whose database is never written, and only writes
# the list of swaps, one 'cell master' a line. flow/scripts/eco.tcl applies the list with odb's
# swapMaster, which keeps every wire, and checks that nothing else changed.
#
# ECO_SWAP_STEP = clock: at the typical corner, where the clock-pin slew limit applies, every clock
# buffer or inverter that drives a clock pin over ECO_CLOCK_SLEW_LIMIT (ps) and is not SLVT yet is
# listed with its SLVT twin.
# ECO_SWAP_STEP = data: at the slow and fast corners, the swaps of ECO_SWAP_PRESET are applied first,
# then the drivers of pins over their slew limit go to their SLVT twins, and repair_timing repairs
# setup by threshold-voltage swaps alone; every cell whose master differs from the database's is
# listed, the preset ones included. The resizer times its later swaps on estimated wires, so the step
# runs in rounds, each from the extraction and the previous round's list.

set step $::env(ECO_SWAP_STEP)
set out [open $::env(ECO_SWAP_LIST) w]

# A cell's twin of another threshold voltage, or NULL
proc vt_twin {master suffix} {
    set db [ord::get_db]
    set name [regsub {_[A-Z]+$} [$master getName] "_$suffix"]
    return [$db findMaster $name]
}

if {$step eq "clock"} {
    set_thread_count $::env(NUM_CORES)
    source $::env(PLATFORM_TCL)
    foreach lib $::env(TYPICAL_LIB_FILES) {
        read_liberty $lib
    }
    read_db $::env(INPUT_DB)
    set block [ord::get_db_block]
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    read_spef $::env(ECO_SPEF)
    set limit $::env(ECO_CLOCK_SLEW_LIMIT)
    set drivers [dict create]
    set over 0
    set worst 0.0
    foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew <= $limit} {
            continue
        }
        incr over
        set worst [expr {max($worst, $slew)}]
        set net [get_nets -of_objects $pin]
        foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
            dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
        }
    }
    set listed 0
    foreach name [dict keys $drivers] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "eco swaps: clock driver $name is not in the database"
        }
        set master [$inst getMaster]
        if {[string match *_SL [$master getName]]} {
            puts "eco swaps: clock driver $name is SLVT already ([$master getName]); left as it is"
            continue
        }
        set twin [vt_twin $master SL]
        if {$twin eq "NULL"} {
            error "eco swaps: clock driver $name ([$master getName]) has no SLVT twin"
        }
        puts $out [list $name [$twin getName]]
        incr listed
    }
    puts [format "eco swaps: %d clock pins over %.1f ps at the typical corner (worst %.2f ps); %d of their %d drivers listed for SLVT" \
        $over $limit $worst $listed [dict size $drivers]]
} elseif {$step eq "data"} {
    source $::env(FLOW_SCRIPTS)/open.tcl
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(ECO_SPEF)
    }
    # The router's callbacks see every swap and crash on a session whose router holds no routes
    # (signal 11 in grt::GlobalRouter::addDirtyNet), so its routes are loaded from the guides first.
    set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)
    if {![grt::have_routes]} {
        error "eco swaps: the database carries no global route"
    }
    set db [ord::get_db]
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [[$inst getMaster] getName]
    }
    set preset 0
    if {[info exists ::env(ECO_SWAP_PRESET)] && $::env(ECO_SWAP_PRESET) ne ""} {
        set source [open $::env(ECO_SWAP_PRESET)]
        foreach line [split [read $source] "\n"] {
            if {[string trim $line] eq ""} {
                continue
            }
            lassign $line name master
            [$block findInst $name] swapMaster [$db findMaster $master]
            incr preset
        }
        close $source
    }
    puts "eco swaps: $preset preset swaps applied"

    # Drivers of pins over their slew limit go to their SLVT twins
    with_output_to_variable slew_report { report_check_types -max_slew -violators }
    set slew_drivers [dict create]
    foreach line [split $slew_report "\n"] {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net]} {
            continue
        }
        foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
            dict set slew_drivers [get_full_name [get_cells -of_objects $driver]] 1
        }
    }
    set slew_swaps 0
    foreach name [dict keys $slew_drivers] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            continue
        }
        set master [$inst getMaster]
        if {[string match *_SL [$master getName]] || [$master getType] ne "CORE"} {
            continue
        }
        set twin [vt_twin $master SL]
        if {$twin ne "NULL"} {
            $inst swapMaster $twin
            incr slew_swaps
        }
    }
    puts "eco swaps: [dict size $slew_drivers] drivers of pins over their slew limit, $slew_swaps of them swapped to SLVT"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    repair_timing -setup -sequence vt_swap -setup_margin $::env(ECO_SETUP_MARGIN) \
        -repair_tns $::env(ECO_REPAIR_TNS) -max_passes $::env(ECO_MAX_PASSES) -skip_pin_swap \
        -skip_gate_cloning -skip_size_down -skip_buffering -skip_buffer_removal -skip_last_gasp
    set listed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} {
            error "eco swaps: $name is new after repair_timing, but only swaps are listed"
        }
        if {[[$inst getMaster] getName] ne [dict get $before $name]} {
            puts $out [list $name [[$inst getMaster] getName]]
            incr listed
        }
    }
    puts "eco swaps: $listed cells listed"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
} else {
    error "eco swaps: unknown ECO_SWAP_STEP '$step'"
}
close $out
