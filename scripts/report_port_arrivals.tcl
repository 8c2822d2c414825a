# Clock arrivals at the registers on both sides of every lane port (a report, not a check)
#
# Reads the flat block as scripts/read_flat_design.tcl does, at FLAT_CORNER in SIGNOFF_MODE, and writes
# one line per register clock pin to FLAT_REPORTS/port_arrivals_<mode>_<corner>.tsv: lane, side of the
# port (in_from: starts a path into the lane; in_to: ends one inside it; out_from: starts a path out of
# it; out_to: ends one outside it), clock pin, early and late arrival in ps. scripts/summarize_port_arrivals.py
# groups the lines by unit.

set corner $::env(FLAT_CORNER)
set mode $::env(SIGNOFF_MODE)
set tag "report_port_arrivals: $corner $mode"

source [file join [file dirname [info script]] read_flat_design.tcl]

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

set file_name [file join $reports port_arrivals_${mode}_${corner}.tsv]
set out [open $file_name w]
set lines 0
foreach lane $lanes {
    set name [get_full_name $lane]
    set inputs [get_pins -of_objects $lane -filter "direction == input && name != clk_core && name != scan_en"]
    set outputs [get_pins -of_objects $lane -filter "direction == output"]
    foreach {side pins} [list \
            in_from [get_fanin -to $inputs -flat -startpoints_only] \
            in_to [get_fanout -from $inputs -flat -endpoints_only] \
            out_from [get_fanin -to $outputs -flat -startpoints_only] \
            out_to [get_fanout -from $outputs -flat -endpoints_only]] {
        foreach pin $pins {
            set clock_pin [register_clock $pin]
            if {$clock_pin eq ""} {
                continue
            }
            puts $out [join [list $name $side [get_full_name $clock_pin] \
                [get_property $clock_pin arrival_min_rise] [get_property $clock_pin arrival_max_rise]] "\t"]
            incr lines
        }
    }
}
close $out
if {$lines == 0} {
    fail "no register found at any lane port"
}
puts "$tag: $lines register clock pins written to $file_name"
