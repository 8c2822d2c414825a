# Block top command limits

# Skip the skew report
# OpenSTA's skew report crashes (signal 11 in ClkSkews::reportClkSkew) once the SDC is read again
# over the built top tree, whose sinks include the lanes' clock pins. Skew is measured on the flat
# layout by its own script instead.
rename report_clock_skew sta_report_clock_skew
proc report_clock_skew {args} {
    puts "top: clock skew report skipped"
}

# Allow more hold buffers
# Hold repair stops at 20% more buffers than instances (RSZ-0060). The top's scan paths between
# spine registers clocked up to 150 ps apart need more than that.
rename repair_timing rsz_repair_timing
proc repair_timing {args} {
    if {"-hold" in $args} {
        lappend args -max_buffer_percent $::env(REPAIR_HOLD_BUFFER_PERCENT)
    }
    rsz_repair_timing {*}$args
}

# Tree shape of the top
# The top's sinks spread over the whole die, so the tree builder also buffers its long wires, and
# clusters the lane clock pins in pairs (see the clock tree settings of the top).
rename clock_tree_synthesis cts_clock_tree_synthesis
proc clock_tree_synthesis {args} {
    lappend args -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
        -macro_clustering_size $::env(CTS_MACRO_CLUSTER_SIZE)
    cts_clock_tree_synthesis {*}$args
}
