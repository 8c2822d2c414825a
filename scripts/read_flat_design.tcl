# Flat block for OpenSTA

proc fail {message} {
    puts "$::tag: $message"
    puts "$::tag: FAIL"
    exit 1
}

# Check the inputs
set inputs [list $::env(FLAT_LANE_NETLIST) $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF) $::env(FLAT_LANE_SPEF) $::env(FLAT_SDC)]
foreach file $inputs {
    if {![file readable $file]} {
        fail "missing $file"
    }
}
set reports $::env(FLAT_REPORTS)
file mkdir $reports

# Read the cells of the corner
puts "$tag: reading Liberty"
set lib_dir $::env(FLAT_LIB_DIR)
set process [dict get {slow SS typical TT fast FF} $corner]
foreach vt {LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
}

# The SRAM views exist for the typical corner only, so every corner reads them.
read_liberty $lib_dir/fakeram7_64x256.lib
read_liberty $lib_dir/fakeregfile_128x64.lib

# Link both levels
puts "$tag: reading the lane and top netlists"
read_verilog $::env(FLAT_LANE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
with_output_to_variable link_log {
    link_design cre_top
}
foreach {line name} [regexp -all -inline {module (\S+) not found} $link_log] {
    if {![regexp {^(TAPCELL|FILLER|FILLCELL|DECAP)} $name]} {
        fail "no Liberty or netlist for $name"
    }
}
set lanes [get_cells -filter "ref_name == cre_lane" *]
if {[llength $lanes] != 8} {
    fail "found [llength $lanes] cre_lane instances, not 8"
}

# Read the parasitics of the top and of each lane instance
puts "$tag: reading $::env(FLAT_TOP_SPEF)"
read_spef $::env(FLAT_TOP_SPEF)
foreach lane $lanes {
    puts "$tag: reading $::env(FLAT_LANE_SPEF) into [get_full_name $lane]"
    read_spef -path [get_full_name $lane] $::env(FLAT_LANE_SPEF)
}

# Count loaded drivers without parasitics
# The tree builder's dummy clock loads drive no net, so they have nothing to annotate and are skipped.
set max_unannotated $::env(FLAT_MAX_UNANNOTATED)
with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
}
set listing $reports/unannotated_${mode}_${corner}.rpt
set handle [open $listing w]
puts $handle $annotation
close $handle
if {![regexp {Found \d+ unannotated drivers} $annotation] || ![regexp {Found \d+ partially unannotated drivers} $annotation]} {
    fail "cannot read the parasitic annotation report"
}
set unannotated 0
set open_outputs 0
set unloaded 0
foreach line [split $annotation \n] {

    # Skip the headings, and the loads listed under a partly annotated driver
    if {![regexp {^ (\S.*)$} $line -> name]} {
        continue
    }
    # A driver whose net reaches no other pin and no port is not loaded either: the lane's tree and
    # port balancing leave a few buffers whose output net has no load, and extraction writes no
    # parasitics for such a net.
    if {![catch {get_pins $name} pin] && [llength $pin] == 1} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net in {"" NULL}} {
            incr open_outputs
            continue
        }
        if {[llength [get_pins -quiet -of_objects $net]] == 1 && ![llength [get_ports -quiet -of_objects $net]]} {
            incr unloaded
            continue
        }
    }
    incr unannotated
}
puts "$tag: $unannotated loaded drivers without parasitics, limit $max_unannotated ($open_outputs open outputs and $unloaded drivers without load skipped, $listing)"
if {$unannotated > $max_unannotated} {
    fail "$unannotated drivers lack parasitics, over $max_unannotated"
}

# Read the constraints of the mode
# The clock tree is built, so the port delays are taken from the mean register arrival.
puts "$tag: reading $::env(FLAT_SDC)"
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# The top's constraints name no cell inside a lane, so the lane's own derate for the typical-only SRAM
# views is repeated here.
foreach sram {fakeram7_64x256 fakeregfile_128x64} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$sram]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$sram]
}
