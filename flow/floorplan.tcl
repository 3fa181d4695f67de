# ======================================================================
# floorplan.tcl  scan flip-flops and pins after floorplan init
# ======================================================================

# ----------------------------------------------------------------------
# Scan flip-flops
# ----------------------------------------------------------------------

# Every flip-flop is swapped for its scan twin here, ahead of the power
# grid, because scan_replace crashes on IHP once the grid exists.
scan_replace

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

source $::env(RSE_FLOORPLAN_DIR)/pin_table.tcl

set block [ord::get_db_block]
set table_names {}
foreach entry $pin_table {
    lassign $entry name edge layer x y
    lappend table_names $name
    if {[$block findBTerm $name] eq "NULL"} {
        error "pin $name of the pin table is not a port of [$block getName]"
    }
    set size [expr {$edge in {south north} ? $pin_size : [lreverse $pin_size]}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
}

foreach bterm [$block getBTerms] {
    set type [[$bterm getNet] getSigType]
    if {$type ni {POWER GROUND} && [$bterm getName] ni $table_names} {
        error "port [$bterm getName] has no place in the pin table"
    }
}

# ----------------------------------------------------------------------
# Lane fences
# ----------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] lane_fences.tcl]
