#!/bin/sh
# Static IR drop of a lane or the top
# Restart under OpenROAD, which passes no arguments to a script, so they travel in CHECK_ARGS \
exec env CHECK_ARGS="$*" openroad -no_init -no_splash -threads 3 -exit "$0"

# Read the arguments
set root [file normalize [file join [file dirname [info script]] ..]]
set usage "usage: scripts/check_ir.tcl lane|top \[DB\] \[-activity RATE\] \[-lane_power_mw POWER\] \[-lane_views DIR\] \[-report_dir DIR\]"
set arguments {}
if {[info exists ::env(CHECK_ARGS)]} {
    set arguments $::env(CHECK_ARGS)
}
set level [lindex $arguments 0]
if {$level ni {lane top}} {
    puts $usage
    exit 2
}
set design cre_$level
set arguments [lrange $arguments 1 end]
set db_path [file join $root build/$design/6_final.odb]
if {[llength $arguments] % 2} {
    set db_path [file normalize [lindex $arguments 0]]
    set arguments [lrange $arguments 1 end]
}
set activity 0.2
set lane_power_mw ""
set lane_views ""
set report_dir [file join $root build/ir/$design]
foreach {option value} $arguments {
    switch -- $option {
        -activity {set activity $value}
        -lane_power_mw {set lane_power_mw $value}
        -lane_views {set lane_views [file normalize $value]}
        -report_dir {set report_dir [file normalize $value]}
        default {
            puts $usage
            exit 2
        }
    }
}
file mkdir $report_dir

proc fail {message} {
    puts "check_ir: FAIL $message"
    puts "check_ir: 0 passed, 1 failed"
    exit 1
}

# Read the flow settings
# The stage makefile prints the settings that the flow itself uses, platform values included.
set settings {}
set config [file join $root flow/$design/config.mk]
set names "TYPICAL_LIB_FILES TC_VOLTAGE SET_RC_TCL PDN_BUMP_WIDTH"
# A top of the ECO revision links its lanes to the ECO lane's views, given by -lane_views.
set overrides {}
if {$lane_views ne ""} {
    lappend overrides LANE_VIEWS=$lane_views
}
if {[catch {exec -ignorestderr make -s --no-print-directory -f [file join $root flow/stage.mk] CONFIG=$config {*}$overrides VARS=$names settings} lines]} {
    fail "cannot read the flow settings: $lines"
}
foreach line [split $lines "\n"] {
    if {[regexp {^(\w+)=(.*)$} $line -> name value]} {
        dict set settings $name $value
    }
}
set supply [dict get $settings TC_VOLTAGE]

# Read the limit
set limits_file [file join $root signoff/$design.limits.toml]
set stream [open $limits_file]
set limits [read $stream]
close $stream
if {![regexp -line {^\s*ir_drop_pct\s*=\s*([0-9.]+)} $limits -> limit_pct]} {
    fail "no ir_drop_pct in $limits_file"
}

# Load the typical corner and the database
if {![file exists $db_path]} {
    fail "no $design database at $db_path"
}
puts "check_ir: $design from $db_path"
define_corners typical
foreach lib [dict get $settings TYPICAL_LIB_FILES] {
    read_liberty -corner typical $lib
}
read_db $db_path
set block [ord::get_db_block]
set dbu [$block getDefUnits]
if {[$block getName] ne $design} {
    fail "$db_path holds [$block getName], not $design"
}
set routed 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
puts "check_ir: [expr {$routed ? "routed" : "not routed, wire loads from placement"}], [llength [$block getInsts]] instances"

# Set wire and via resistance
# The platform leaves M8 and M9 without resistance, which stops the grid solver (PSM-0021), so they
# get the values of the kit's extraction rules.
source [dict get $settings SET_RC_TCL]
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Constrain the functional mode
set ::env(SIGNOFF_MODE) func
read_sdc [file join $root flow/sdc/$design.sdc]
estimate_parasitics -placement

# Set a vectorless activity
set_power_activity -global -activity $activity -duty 0.5
set period [get_property [get_clocks clk_core] period]
puts [format "check_ir: typical corner at %.2f V, vectorless activity of %s transitions per clk_core cycle (%.3f ns) on every signal net" \
          $supply $activity [expr {$period / 1000.0}]]

# Find the SRAMs and lanes
set srams [get_cells -quiet -filter "ref_name =~ fake*" *]
set lanes [lmap lane [get_cells -quiet -filter "ref_name == cre_lane" *] {get_full_name $lane}]
set scene [sta::cmd_scene]
set power [lindex [sta::design_power $scene] 3]

# Draw 2 mW on each SRAM in place of its library power
set sram_power 0.002
foreach sram $srams {
    set power [expr {$power - [lindex [sta::instance_power $sram $scene] 3] + $sram_power}]
    set_pdnsim_inst_power -inst [get_full_name $sram] -power $sram_power
}

# Draw each lane's own power
# A lane's figure comes from its own run of this check, unless it is given.
if {[llength $lanes]} {
    set lane_power_file [file join $root build/ir/cre_lane/power_mw]
    if {$lane_power_mw eq "" && [file exists $lane_power_file]} {
        set stream [open $lane_power_file]
        set lane_power_mw [string trim [read $stream]]
        close $stream
        puts "check_ir: lane power from $lane_power_file"
    }
    if {![string is double -strict $lane_power_mw]} {
        fail "no lane power: run scripts/check_ir.tcl lane first, or give -lane_power_mw"
    }
    foreach lane [get_cells -filter "ref_name == cre_lane" *] {
        set power [expr {$power - [lindex [sta::instance_power $lane $scene] 3] + $lane_power_mw / 1000.0}]
        set_pdnsim_inst_power -inst [get_full_name $lane] -power [expr {$lane_power_mw / 1000.0}]
    }
    puts [format "check_ir: %.1f mW on each of %d lanes" $lane_power_mw [llength $lanes]]
}
puts [format "check_ir: %.1f mW in all, %.1f mW on %d SRAMs" [expr {1000.0 * $power}] \
          [expr {1000.0 * [llength $srams] * $sram_power}] [llength $srams]]

# Keep the lane's power for the top's run
if {$level eq "lane"} {
    set stream [open [file join $report_dir power_mw] w]
    puts $stream [format "%.3f" [expr {1000.0 * $power}]]
    close $stream
}

# Find the bumps of a rail
# A bump of the rail stands on every crossing of its two highest strap layers.
proc bumps {net} {
    set levels {}
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia]} {
                set layer [$wire getTechLayer]
                dict lappend levels [$layer getRoutingLevel] $wire
            }
        }
    }
    set order [lsort -integer -decreasing [dict keys $levels]]
    set points {}
    if {[llength $order] < 2} {
        return $points
    }
    foreach upper [dict get $levels [lindex $order 0]] {
        foreach lower [dict get $levels [lindex $order 1]] {
            set x0 [expr {max([$upper xMin], [$lower xMin])}]
            set x1 [expr {min([$upper xMax], [$lower xMax])}]
            set y0 [expr {max([$upper yMin], [$lower yMin])}]
            set y1 [expr {min([$upper yMax], [$lower yMax])}]
            if {$x0 < $x1 && $y0 < $y1} {
                lappend points [list [expr {($x0 + $x1) / (2.0 * $::dbu)}] [expr {($y0 + $y1) / (2.0 * $::dbu)}]]
            }
        }
    }
    return $points
}

# Solve each rail
set passed 0
set failed 0
foreach rail {VDD VSS} {
    set net [$block findNet $rail]
    if {$net eq "NULL"} {
        puts "check_ir: FAIL $rail: no such net"
        incr failed
        continue
    }
    set rail_voltage [expr {[$net getSigType] eq "POWER" ? $supply : 0.0}]
    set_pdnsim_net_voltage -net $rail -voltage $rail_voltage
    set sources {}

    # Count supply pins off the rail
    # The solver leaves out the current of a cell whose supply pin is not on the rail, so such a cell
    # fails the rail even where the figure passes.
    set loose 0
    set example ""
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] eq [$net getSigType] && [$iterm getNet] ne $net} {
                incr loose
                if {$example eq ""} {
                    set example "[$inst getName] ([[$inst getMaster] getName])"
                }
            }
        }
    }
    if {$loose} {
        puts "check_ir: $loose supply pins are not on $rail, the first on $example"
    }

    # Feed the top at the chip's bumps, and a lane at its supply pins
    if {$level eq "top"} {
        set points [bumps $net]
        set bump_width [dict get $settings PDN_BUMP_WIDTH]
        set vsrc [file join $report_dir $rail.vsrc]
        set stream [open $vsrc w]
        foreach point $points {
            puts $stream [format "%.3f, %.3f, %s, %s" {*}$point $bump_width $rail_voltage]
        }
        close $stream
        set xs [lsort -real -unique [lmap point $points {lindex $point 0}]]
        set pitch [expr {[llength $xs] > 1 ? [lindex $xs 1] - [lindex $xs 0] : 0.0}]
        puts [format "check_ir: %s fed at %d bumps, %.1f um pitch, %s um wide" $rail [llength $points] $pitch $bump_width]
        if {![llength $points]} {
            puts "check_ir: FAIL $rail: no bump lands on the rail's straps"
            incr failed
            continue
        }
        set sources [list -vsrc $vsrc]
    } else {
        set pins 0
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                incr pins [llength [$bpin getBoxes]]
            }
        }
        puts "check_ir: $rail fed at its $pins supply pin shapes"
    }

    # Analyze the grid
    puts "check_ir: solving $rail"
    set voltage_file [file join $report_dir $rail.voltage.csv]
    if {[catch {analyze_power_grid -net $rail -corner typical -voltage_file $voltage_file {*}$sources} message]} {
        puts "check_ir: FAIL $rail: the grid solver stopped: $message"
        incr failed
        continue
    }

    # Find the worst cell and the worst lane pin
    set worst -1.0
    set worst_place ""
    set worst_lane -1.0
    set lane_place ""
    set beyond 0
    set cells 0
    set stream [open $voltage_file]
    gets $stream
    while {[gets $stream line] >= 0} {
        set fields [split $line ,]
        lassign [lrange $fields end-4 end] terminal layer x y voltage
        set instance [join [lrange $fields 0 end-5] ,]
        set drop [expr {abs($rail_voltage - $voltage)}]
        incr cells
        if {100.0 * $drop / $supply > $limit_pct} {
            incr beyond
        }
        if {$drop > $worst} {
            set worst $drop
            set worst_place [format "%s (%.2f, %.2f um)" $instance $x $y]
        }
        if {$instance in $lanes && $drop > $worst_lane} {
            set worst_lane $drop
            set lane_place $instance
        }
    }
    close $stream
    if {$cells == 0} {
        puts "check_ir: FAIL $rail: the solver wrote no voltages"
        incr failed
        continue
    }
    if {[llength $lanes]} {
        puts [format "check_ir: %s worst lane pin %.1f mV (%.2f%%) at %s" $rail [expr {1000.0 * $worst_lane}] \
                  [expr {100.0 * $worst_lane / $supply}] $lane_place]
    }
    set pct [expr {100.0 * $worst / $supply}]
    set ok [expr {$pct <= $limit_pct && $loose == 0}]
    set detail [format "worst drop %.1f mV (%.2f%%) at %s, %d of %d terminals beyond the limit; limit %s%%" \
                    [expr {1000.0 * $worst}] $pct $worst_place $beyond $cells $limit_pct]
    if {$loose} {
        append detail ", and the current of $loose cells off the rail is left out"
    }
    if {$ok} {
        puts "check_ir: PASS $rail: $detail"
        incr passed
    } else {
        puts "check_ir: FAIL $rail: $detail"
        incr failed
    }
}
puts "check_ir: $passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
