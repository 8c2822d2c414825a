# Route of the abort ECO's nets

source $::env(FLOW_SCRIPTS)/open.tcl
source $::env(FLOW_SCRIPTS)/eco_nets.tcl
file mkdir $::env(LEVEL_DIR)/reports
set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)
set report $::env(LEVEL_DIR)/reports/$::env(STAGE)_drc.rpt

# Read the new cells
set new_cells {}
set source [open [file rootname $::env(INPUT_DB)]_cells.txt]
foreach name [split [string trim [read $source]] "\n"] {
    lappend new_cells [$block findInst $name]
}
close $source

# Find the nets without wires
set open_nets [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        dict set open_nets [$net getName] $net
    }
}
puts "eco route: [llength $new_cells] new cells, [dict size $open_nets] nets to route"

# Stop at the global route where the router has no room
# The router's memory grows with the area that its first round has covered, whatever the number of
# nets: on the lane of record it held 9.7 GB at 12% of that round with 50 nets to route and 15.5 GB at
# about 15% with 5,501, beside a limit of 10 GB. ECO_DETAIL_ROUTE = 0 leaves the changed nets with
# their guides alone, for a run with more memory.
if {!$::env(ECO_DETAIL_ROUTE)} {
    puts "eco route: detailed route skipped (ECO_DETAIL_ROUTE = 0), [dict size $open_nets] nets keep only their global route"
    write_db $::env(OUTPUT_DB)
    exit
}

# Keep guides only where the router may work
# Track assignment takes every net that has guides, routed or not, and on the lane of record the
# router's memory passed 15 GB in its first round while the routed nets kept theirs. The nets near
# the new cells keep them for a second attempt.
set retry_radius $::env(ECO_REROUTE_RADIUS)
set near [nets_near $new_cells $retry_radius]
set cleared 0
foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $open_nets [$net getName]] && ![dict exists $near [$net getName]]} {
        $net clearGuides
        incr cleared
    }
}
puts "eco route: guides taken off $cleared routed nets"

# Route the open nets
# The base lane's route is clean, so the router runs to its own end: its first, incremental round
# routes the nets without wires, and its later rounds work only on the markers left, which lie on or
# beside them. ECO_DRT_END_ITER, when set, bounds the rounds.
proc eco_route {} {
    if {[info exists ::env(ECO_DRT_END_ITER)] && $::env(ECO_DRT_END_ITER) ne ""} {
        detailed_route -verbose 1 -droute_end_iter $::env(ECO_DRT_END_ITER) -output_drc $::report
    } else {
        detailed_route -verbose 1 -output_drc $::report
    }
}

# Should the router stop on a pin without an access point (DRT-1231), the nets of that pin's cell
# lose their wires and the route runs again, up to five times; then the nets within the retry radius
# of every new cell.
proc pin_without_access {} {
    set stream [open $::env(LOG)]
    set text [read $stream]
    close $stream
    set found ""
    foreach {all pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
        set found $pin
    }
    return [string map {\\ {}} $found]
}
set attempts 0
set seen [dict create]
while {[set failed [catch eco_route message]] && $attempts < 5} {
    set pin [pin_without_access]
    if {$pin eq "" || [dict exists $seen $pin]} {
        break
    }
    dict set seen $pin 1
    regsub {/[^/]+$} $pin {} inst_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        break
    }
    # A net whose guides were taken off above cannot be routed again, so such a cell goes to the
    # wider fallback
    set nets [dict create]
    set unguided 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [$net getName] $net
            if {![llength [$net getGuides]]} {
                incr unguided
            }
        }
    }
    if {$unguided} {
        puts "eco route: $pin has no access point, and $unguided nets of its cell have no guides"
        break
    }
    dict for {name net} $nets {
        dict set open_nets $name $net
    }
    puts "eco route: $pin has no access point; [unroute $nets] nets of [$inst getName] lose their wires"
    incr attempts
}
if {$failed} {
    puts "eco route: detailed route stopped ($message); routing the nets within $retry_radius um again"
    set count [unroute $near]
    puts "eco route: $count more nets lose their wires"
    dict for {name net} $near {
        dict set open_nets $name $net
    }
    eco_route
}

# Count the router's markers, and those on the nets routed here
set markers 0
set own 0
set source [open $report]
foreach line [split [read $source] "\n"] {
    if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
        incr markers
        foreach name $sources {
            if {[dict exists $open_nets [string map {net: {}} $name]]} {
                incr own
                break
            }
        }
    }
}
close $source
puts "eco route: $markers router markers in the lane, $own of them on the [dict size $open_nets] nets routed here"

# Check the routed nets' antennas
set violations 0
dict for {name net} $open_nets {
    if {[check_antennas -net $name]} {
        incr violations
    }
}
puts "eco route: $violations of the [dict size $open_nets] nets routed here break the antenna rule"

global_connect
write_db $::env(OUTPUT_DB)
