# Shift-mode timing coverage

proc shift_finite {value} {
    return [expr {[string is double -strict $value] && abs($value) < 1e9}]
}

proc shift_first {names} {
    if {![llength $names]} {
        return ""
    }
    return ", first [join [lrange $names 0 4] {, }]"
}

# Return the faults of a shift session, printing each group under tag: an unconstrained endpoint, a
# port without a delay, a register that no rising clock edge reaches, or a scan input or scan output
# without both a setup and a hold check.
proc shift_coverage_faults {tag scan_outputs} {
    set faults {}

    # Check endpoints and port delays
    set clean [check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay]
    puts "$tag: [expr {$clean ? "every endpoint constrained" : "unconstrained endpoints or ports without delays, listed above"}]"
    if {!$clean} {
        lappend faults "unconstrained endpoints or ports without delays"
    }

    # Find registers that no rising clock edge reaches
    # check_setup -no_clock misses these, because a clock stopped at a gate still names its clock on
    # the register's pin. Only the rise counts, since the falling edge still passes a gate whose test
    # enable is held, and every register of the block takes the rising edge.
    set registers [all_registers -clock_pins]
    set unclocked {}
    foreach pin $registers {
        if {![shift_finite [get_property $pin arrival_max_rise]] || ![shift_finite [get_property $pin arrival_min_rise]]} {
            lappend unclocked [get_full_name $pin]
        }
    }
    puts "$tag: [llength $unclocked] of [llength $registers] register clock pins get no rising clock edge[shift_first $unclocked]"
    if {[llength $unclocked]} {
        lappend faults "[llength $unclocked] registers get no rising clock edge"
    }

    # Require setup and hold at every scan input and scan output
    set scan_cells [get_cells -hierarchical -filter "ref_name =~ SDF*"]
    if {![llength $scan_cells]} {
        return [lappend faults "no scan flops found"]
    }
    set scan_pins [concat [get_pins -of_objects $scan_cells -filter "name == SI"] [get_ports $scan_outputs]]
    set untimed {}
    foreach pin $scan_pins {
        if {![shift_finite [get_property $pin slack_max]] || ![shift_finite [get_property $pin slack_min]]} {
            lappend untimed [get_full_name $pin]
        }
    }
    puts "$tag: [llength $untimed] of [llength $scan_pins] SI pins and scan outputs without a setup or hold check[shift_first $untimed]"
    if {[llength $untimed]} {
        lappend faults "[llength $untimed] scan inputs or outputs untimed"
    }
    return $faults
}
