# ======================================================================
# clock_estimate.tcl  tree arrivals on estimates against extraction
# ======================================================================

# Environment: CLOCK_ODB, CLOCK_LIBS, CLOCK_SDC, CLOCK_SPEF, CLOCK_RC,
# CLOCK_LAYER_RC. Prints, for every core_clk tap output and SRAM clock
# pin, its arrival on the extraction and on the estimate that the tree
# step balances on, then the spread of their difference.

foreach lib $::env(CLOCK_LIBS) {
    read_liberty $lib
}
read_db $::env(CLOCK_ODB)
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

proc arrival {pin} {
    return [get_property [get_pins $pin] arrival_max_rise]
}

# Tap outputs and SRAM clock pins by name, with their arrivals
proc tree_points {} {
    set block [ord::get_db_block]
    set points [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match *_pad_* $name]} continue
        if {[string match clock_tap_* $name]} {
            dict set points $name [arrival $name/X]
        } elseif {[string match clock_sram_* $name]} {
            foreach iterm [[[$inst findITerm X] getNet] getITerms] {
                if {[[[$iterm getInst] getMaster] isBlock]} {
                    set pin [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
                    dict set points $pin [arrival $pin]
                }
            }
        }
    }
    return $points
}

# ----------------------------------------------------------------------
# Extraction, then the tree step's estimate
# ----------------------------------------------------------------------

read_spef $::env(CLOCK_SPEF)
report_wns
set extracted [tree_points]

source $::env(CLOCK_RC)
source $::env(CLOCK_LAYER_RC)
set_wire_rc -clock -resistance 5.14E-04 -capacitance 1.79E-04
estimate_parasitics -placement
report_wns
set estimated [tree_points]

# ----------------------------------------------------------------------
# Table and spread
# ----------------------------------------------------------------------

puts [format "%-48s %10s %10s %10s" point extracted estimated difference]
foreach kind {tap sram} {
    set differences {}
    dict for {point value} $extracted {
        set is_tap [string match clock_tap_* $point]
        if {($kind eq "tap") != $is_tap} continue
        set difference [expr {$value - [dict get $estimated $point]}]
        lappend differences $difference
        puts [format "%-48s %10.3f %10.3f %+10.3f" $point $value [dict get $estimated $point] $difference]
    }
    if {[llength $differences] == 0} {
        puts "MISS  no $kind points found"
        exit 1
    }
    set mean [expr {[tcl::mathop::+ {*}$differences] / [llength $differences]}]
    set square 0.0
    set worst 0.0
    foreach difference $differences {
        set square [expr {$square + ($difference - $mean) ** 2}]
        set worst [expr {max($worst, abs($difference - $mean))}]
    }
    puts [format "%s: %d points, extraction minus estimate mean %+.3f ns, deviation %.3f ns, worst %.3f ns from the mean" \
        $kind [llength $differences] $mean [expr {sqrt($square / [llength $differences])}] $worst]
}
