# ======================================================================
# eco_wires.tcl  held clock wires kept out of detailed routing
# ======================================================================

# Detailed routing rips up and reroutes any net near its markers unless
# the first path of the net's wire is FIXED. In the first ECO trial it
# rerouted the clock spines, and their taps moved by up to 0.5 ns. The
# wire cannot be encoded again in place, since its patch rectangles do
# not decode from Tcl, so each held clock net gets a new wire that opens
# with a one-point FIXED path at its driver and then holds the old wire,
# appended unchanged. The old wire is kept detached, so that a clock net
# that a marker names can have it back and be routed again.
set ::rse_original_wires [dict create]

proc rse_fix_wire { net } {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }

    # Driver pin shape: a cell output, else the input port
    set layer ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [lindex [$iterm getGeometries] 0] layer box
        }
    }
    if {$layer eq ""} {
        foreach bterm [$net getBTerms] {
            set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
            set layer [$box getTechLayer]
        }
    }
    if {$layer eq ""} {
        return 0
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]

    # The fixed path on a net of its own, then the old wire after it
    set block [$net getBlock]
    set holder [odb::dbNet_create $block "rse_fixed_wire_holder"]
    set fixed [odb::dbWire_create $holder]
    set encoder [odb::dbWireEncoder]
    $encoder begin $fixed
    $encoder newPath $layer FIXED
    $encoder addPoint $x $y
    $encoder end
    $fixed append $wire
    $wire detach
    $fixed detach
    $fixed attach $net
    odb::dbNet_destroy $holder
    dict set ::rse_original_wires [$net getName] $wire
    return 1
}

# The old wire back on a fixed net
proc rse_unfix_wire { net } {
    set name [$net getName]
    if {![dict exists $::rse_original_wires $name]} {
        return 0
    }
    set fixed [$net getWire]
    $fixed detach
    odb::dbWire_destroy $fixed
    [dict get $::rse_original_wires $name] attach $net
    dict unset ::rse_original_wires $name
    return 1
}

# Old wires of the nets that stay fixed are dropped
proc rse_drop_original_wires {} {
    dict for {name wire} $::rse_original_wires {
        odb::dbWire_destroy $wire
    }
    set ::rse_original_wires [dict create]
}

# Fixed nets that a detailed router report names as a source
proc rse_fixed_nets_in_report { block report } {
    set nets [dict create]
    set channel [open $report r]
    while {[gets $channel line] >= 0} {
        foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
            if {[dict exists $::rse_original_wires $name]} {
                dict set nets $name [$block findNet $name]
            }
        }
    }
    close $channel
    return [dict values $nets]
}
