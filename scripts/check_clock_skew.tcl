# Clock skew at the lane ports

set corner $::env(FLAT_CORNER)
set mode $::env(SIGNOFF_MODE)
set tag "check_clock_skew: $corner $mode"
set skew_limit $::env(FLAT_SKEW_LIMIT)
set limited_corners $::env(FLAT_SKEW_CORNERS)

# Record clock slew limits as the constraints set them
# A set_max_transition without -data_path also binds the clock pins.
set clock_slew_limit ""
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
    if {"-data_path" ni $args} {
        set value [lindex [lsearch -all -inline -not -glob $args -*] 0]
        if {$::clock_slew_limit eq "" || $value < $::clock_slew_limit} {
            set ::clock_slew_limit $value
        }
    }
    uplevel 1 [list sdc_set_max_transition {*}$args]
}

source [file join [file dirname [info script]] read_flat_design.tcl]

# Give the clock pin of the register that owns a pin, or nothing for ports and other cells
proc register_clock {pin} {
    if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} {
        return ""
    }
    foreach clock_pin [get_pins -of_objects $cell] {
        if {[get_property $clock_pin is_register_clock]} {
            return $clock_pin
        }
    }
    return ""
}

# Require full coverage in shift
if {$mode eq "shift"} {
    source [file join [file dirname [info script]] ../flow/scripts/shift_coverage.tcl]
    set faults [shift_coverage_faults $tag {scan_out*}]
    if {[llength $faults]} {
        fail [join $faults ", "]
    }
}

# Give the mean of the early and late arrival of a clock edge at a pin, or nothing where the edge
# does not arrive (OpenSTA gives an infinite arrival there)
proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]
        || abs($early) > 1e9 || abs($late) > 1e9} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}

# Find the registers on each side of every lane port
puts "$tag: tracing the lane ports"
set failures {}
set worst_skew 0.0
set worst_lane ""
set spine_all {}
set port_all {}
set unclocked [dict create]
foreach lane $lanes {
    set name [get_full_name $lane]
    set inputs [get_pins -of_objects $lane -filter "direction == input && name != clk_core && name != scan_en"]
    set outputs [get_pins -of_objects $lane -filter "direction == output"]
    set found [concat \
        [get_fanin -to $inputs -flat -startpoints_only] \
        [get_fanout -from $inputs -flat -endpoints_only] \
        [get_fanin -to $outputs -flat -startpoints_only] \
        [get_fanout -from $outputs -flat -endpoints_only]]
    set spine {}
    set port {}
    foreach pin $found {
        set clock_pin [register_clock $pin]
        if {$clock_pin eq ""} {
            continue
        }
        set cell_name [get_full_name [get_cells -of_objects $clock_pin]]
        set time [arrival $clock_pin]
        if {$time eq ""} {
            dict set unclocked $cell_name 1
            continue
        }
        if {[string first "$name/" $cell_name] == 0} {
            dict set port $cell_name $time
        } elseif {[string first / $cell_name] < 0} {
            dict set spine $cell_name $time
        }
    }
    if {[dict size $unclocked]} {
        fail "$name: [dict size $unclocked] port or spine registers get no clock arrival: [lrange [dict keys $unclocked] 0 4]"
    }
    if {![dict size $spine] || ![dict size $port]} {
        fail "$name: found [dict size $spine] spine and [dict size $port] lane port registers"
    }

    # Compare the two groups of this lane
    set spine_times [dict values $spine]
    set port_times [dict values $port]
    set spine_early [tcl::mathfunc::min {*}$spine_times]
    set spine_late [tcl::mathfunc::max {*}$spine_times]
    set port_early [tcl::mathfunc::min {*}$port_times]
    set port_late [tcl::mathfunc::max {*}$port_times]
    set skew [expr {max($spine_late - $port_early, $port_late - $spine_early)}]
    puts [format "%s: %s: %d spine registers at %.1f to %.1f ps, %d port registers at %.1f to %.1f ps, skew %.1f ps" \
        $tag $name [dict size $spine] $spine_early $spine_late [dict size $port] $port_early $port_late $skew]
    if {$skew > $worst_skew} {
        set worst_skew $skew
        set worst_lane $name
    }
    lappend spine_all {*}$spine_times
    lappend port_all {*}$port_times
}

# Judge the worst lane
set spine_mean [expr {[tcl::mathop::+ {*}$spine_all] / [llength $spine_all]}]
set port_mean [expr {[tcl::mathop::+ {*}$port_all] / [llength $port_all]}]
puts [format "%s: mean arrival %.1f ps at the spine registers, %.1f ps at the lane port registers" $tag $spine_mean $port_mean]
if {$corner in $limited_corners} {
    puts [format "%s: worst skew %.1f ps at %s, limit %.1f ps" $tag $worst_skew $worst_lane $skew_limit]
    if {$worst_skew > $skew_limit} {
        lappend failures [format "skew %.1f ps over %.1f ps" $worst_skew $skew_limit]
    }
} else {
    puts [format "%s: worst skew %.1f ps at %s, reported only at this corner" $tag $worst_skew $worst_lane]
}

# Read the slew at every clock network pin
puts "$tag: reading clock pin slews"
set clock_pins [get_fanout -from [get_ports clk_core] -flat]
set worst_slew 0.0
set worst_pin ""
set over 0
foreach pin $clock_pins {
    if {[catch {get_property $pin slew_max} slew]} {
        continue
    }
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
    }
    if {$clock_slew_limit ne "" && $slew > $clock_slew_limit} {
        incr over
    }
}
puts [format "%s: %d clock network pins, worst slew %.1f ps at %s" $tag [llength $clock_pins] $worst_slew $worst_pin]
if {![llength $clock_pins]} {
    fail "no clock network pins found"
}
if {$clock_slew_limit eq ""} {
    puts "$tag: the constraints set no max_transition on clock pins, so clock slew is reported and not judged"
} elseif {$over} {
    lappend failures "$over clock pins over the max_transition of $clock_slew_limit ps"
} else {
    puts "$tag: every clock pin within the max_transition of $clock_slew_limit ps"
}

# Give the verdict
if {[llength $failures]} {
    fail [join $failures ", "]
}
puts "$tag: PASS"
