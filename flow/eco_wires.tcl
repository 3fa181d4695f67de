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

# ----------------------------------------------------------------------
# Pins under held clock wires
# ----------------------------------------------------------------------

# On run full5's copy the repair put a new buf_1 into a 2.4 um gap beside
# a locked flip-flop, under a held clock leaf net's Metal2 wire that runs
# up that gap. The buffer's input pin is 0.4 um wide and only one Metal2
# track crosses it, the clock wire's, so its one access point shorted
# against the clock wire in every attempt. A cell that legalization puts
# where every Metal2 track over one of its signal pins carries a held
# clock wire across that pin is therefore moved again, with a placement
# blockage over its site, before any of its nets is routed.

# Metal2 segments of the held clock nets, vertical ones by track x and
# horizontal ones in a list: {y x0 x1}
proc rse_clock_metal2_segments { block net_names } {
    set layer [[$block getTech] findLayer Metal2]
    set vertical [dict create]
    set horizontal {}
    foreach name $net_names {
        set wire [[$block findNet $name] getWire]
        if {$wire eq "NULL"} { continue }
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        set last ""
        while {1} {
            set op [$decoder next]
            if {$op == 12} { break }
            if {$op == 0} { set last ""; continue }
            if {$op != 1 && $op != 2 && $op != 4 && $op != 5} { continue }
            lassign [$decoder getPoint] x y
            if {$last ne "" && $op != 1 && $op != 2 && [$decoder getLayer] eq $layer} {
                lassign $last lx ly
                if {$lx == $x && $ly != $y} {
                    dict lappend vertical $x [list [expr {min($ly, $y)}] [expr {max($ly, $y)}]]
                } elseif {$ly == $y && $lx != $x} {
                    lappend horizontal [list $y [expr {min($lx, $x)}] [expr {max($lx, $x)}]]
                }
            }
            set last [list $x $y]
        }
    }
    return [list $vertical $horizontal]
}

# Signal pins of a cell whose every Metal2 track is taken by a clock
# segment across the pin's Metal1 shape: {pin track...}
proc rse_blocked_pins { inst segments tracks } {
    lassign $segments vertical horizontal
    set blocked {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} { continue }
        set net [$iterm getNet]
        if {$net eq "NULL" || [dict exists $::held_nets [$net getName]]} { continue }
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            if {[$layer getName] ne "Metal1"} { continue }
            set x0 [$rect xMin]; set x1 [$rect xMax]
            set y0 [$rect yMin]; set y1 [$rect yMax]
            set crossing {}
            foreach x $tracks {
                if {$x >= $x0 && $x <= $x1} { lappend crossing $x }
            }
            if {[llength $crossing] == 0} { continue }
            set taken 0
            foreach x $crossing {
                set hit 0
                if {[dict exists $vertical $x]} {
                    foreach span [dict get $vertical $x] {
                        lassign $span s0 s1
                        if {$s1 >= $y0 && $s0 <= $y1} { set hit 1; break }
                    }
                }
                if {!$hit} {
                    foreach span $horizontal {
                        lassign $span y s0 s1
                        if {$y >= $y0 && $y <= $y1 && $s0 <= $x && $s1 >= $x} { set hit 1; break }
                    }
                }
                incr taken $hit
            }
            if {$taken == [llength $crossing]} {
                lappend blocked [list [[$iterm getMTerm] getName] {*}$crossing]
            }
        }
    }
    return $blocked
}

# Metal2 track positions crossing the x range of a box
proc rse_metal2_tracks { block x0 x1 } {
    if {![info exists ::rse_metal2_grid]} {
        set grid [$block findTrackGrid [[$block getTech] findLayer Metal2]]
        set ::rse_metal2_grid [lsort -integer -unique [$grid getGridX]]
    }
    set first [expr {[lsearch -sorted -integer -bisect $::rse_metal2_grid $x0] }]
    if {$first < 0 || [lindex $::rse_metal2_grid $first] < $x0} { incr first }
    set tracks {}
    foreach x [lrange $::rse_metal2_grid $first end] {
        if {$x > $x1} { break }
        lappend tracks $x
    }
    return $tracks
}

# Cells that legalization placed or moved where a signal pin has no free
# Metal2 track get a placement blockage over their site and are legalized
# again, up to three times. The blockages stay until the cells are final
# and are taken out before the fill (rse_remove_track_blockages).
set ::rse_track_blockages {}

proc rse_clear_clock_tracks { block } {
    set moved_total 0
    for {set attempt 1} {$attempt <= 3} {incr attempt} {
        set conflicts {}
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {[$inst getPlacementStatus] ne "PLACED"} { continue }
            set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
            if {[dict exists $::cells_before $name] && [dict get $::cells_before $name] eq $state} { continue }
            set box [$inst getBBox]
            set tracks [rse_metal2_tracks $block [$box xMin] [$box xMax]]
            set blocked [rse_blocked_pins $inst $::clock_segments $tracks]
            if {[llength $blocked] > 0} { lappend conflicts [list $inst $blocked] }
        }
        if {[llength $conflicts] == 0} { break }
        foreach conflict $conflicts {
            lassign $conflict inst blocked
            set box [$inst getBBox]
            lappend ::rse_track_blockages [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            record $::changes [format "%-22s %s (%s) at (%.3f, %.3f) um, pins %s" "clock track taken" \
                [$inst getName] [[$inst getMaster] getName] \
                [expr {[$box xMin] / double([$block getDbUnitsPerMicron])}] \
                [expr {[$box yMin] / double([$block getDbUnitsPerMicron])}] $blocked]
        }
        incr moved_total [llength $conflicts]
        log_cmd detailed_placement
    }
    if {[llength $conflicts] > 0} {
        error "eco: [llength $conflicts] cells still have a signal pin under clock wires after three legalizations"
    }
    return $moved_total
}

proc rse_remove_track_blockages {} {
    foreach blockage $::rse_track_blockages {
        odb::dbBlockage_destroy $blockage
    }
    set count [llength $::rse_track_blockages]
    set ::rse_track_blockages {}
    return $count
}
