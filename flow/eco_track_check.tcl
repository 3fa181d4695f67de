# ======================================================================
# eco_track_check.tcl  the ECO stage's clock-track move on a kept database
# ======================================================================

# Runs the ECO stage's search for cells whose signal pin has no free
# Metal2 track beside held clock wires (eco_wires.tcl) on a database that
# a round kept before routing, against the round's input, and moves each
# one found as the stage does. ECO_TRACK_ODB, ECO_TRACK_BASE; with
# ECO_TRACK_EXPECT=found the check fails unless a cell is found, which is
# how it is run on the repaired database of a round that shorted.

set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(ECO_TRACK_BASE)
set cells_before [dict create]
foreach inst [[[$base_db getChip] getBlock] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} { continue }
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
read_db $::env(ECO_TRACK_ODB)
set block [ord::get_db_block]
set changes stdout
proc record { channel line } { puts $line }
proc log_cmd { args } { uplevel 1 $args }
source [file join [file dirname [file normalize [info script]]] eco_wires.tcl]

# Clock nets as the tree builder marked them, with their cells locked
set held_nets [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} { dict set held_nets [$net getName] 1 }
}
foreach name [dict keys $held_nets] {
    foreach iterm [[$block findNet $name] getITerms] {
        set inst [$iterm getInst]
        if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
    }
}
set clock_segments [rse_clock_metal2_segments $block [dict keys $held_nets]]
puts [format "clock nets %d, Metal2 tracks %d, horizontal segments %d" [dict size $held_nets] \
    [dict size [lindex $clock_segments 0]] [llength [lindex $clock_segments 1]]]
set moved [rse_clear_clock_tracks $block]
puts "cells moved off clock tracks: $moved"
if {[info exists ::env(ECO_TRACK_EXPECT)] && $::env(ECO_TRACK_EXPECT) eq "found" && $moved == 0} {
    error "eco_track_check: no cell found under a clock track in $::env(ECO_TRACK_ODB)"
}
