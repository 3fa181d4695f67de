# ======================================================================
# eco_wires.tcl  held clock wires kept out of detailed routing
# ======================================================================

# Detailed routing rips up and reroutes any net near its markers unless
# the first path of the net's wire is FIXED. In the first ECO trial it
# rerouted the clock spines, and their taps moved by up to 0.5 ns. The
# wire cannot be encoded again in place, since its patch rectangles do
# not decode from Tcl, so each held clock net gets a new wire that opens
# with a one-point FIXED path at its driver and then holds the old wire,
# appended unchanged.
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
    $fixed detach
    $fixed attach $net
    odb::dbNet_destroy $holder
    return 1
}
