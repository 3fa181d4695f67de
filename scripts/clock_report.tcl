# ======================================================================
# clock_report.tcl  clock insertion, skew and offsets against limits
# ======================================================================

# ----------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------

# Skew and insertion by clock, the cfg_clk offset from core_clk, and the
# window of the SRAM clock advance at the slow corner, all in ns.
set clock_limits {
    core_clk {0.6 2.7}
    rx_clk0  {0.5 1.5}
    rx_clk1  {0.5 1.5}
    rx_clk2  {0.5 1.5}
    rx_clk3  {0.5 1.5}
}
set offset_clock  cfg_clk
set offset_limit  0.3
set sram_advance  {0.2 0.6}
set advance_corner slow

if {[info exists ::env(CLOCK_LIMITS)] && $::env(CLOCK_LIMITS) ne ""} {
    source $::env(CLOCK_LIMITS)
}

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

set mode   $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)

foreach liberty $::env(CLOCK_LIBS) {
    read_liberty $liberty
}
read_db $::env(CLOCK_ODB)

set ::clock_tree_built 1
foreach sdc $::env(CLOCK_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set macro_masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ni $macro_masters} {
        lappend macro_masters [$master getName]
    }
}

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

proc fail {message} {
    puts "MISS  $message"
    exit 1
}

proc database_routed {} {
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
            return 1
        }
    }
    return 0
}

# A routed database is timed with its own corner's SPEF and nothing else.
# The SPEF must be newer than the database, because one left from an
# earlier extraction would be read without a warning.
set spef [string trim [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]]
if {[database_routed]} {
    if {$spef eq ""} {
        fail "no SPEF given for corner $corner of a routed database"
    }
    if {![file readable $spef]} {
        fail "cannot read $spef for corner $corner"
    }
    if {[file mtime $spef] < [file mtime $::env(CLOCK_ODB)]} {
        fail "$spef is older than $::env(CLOCK_ODB)"
    }
    if {[catch {read_spef $spef} message]} {
        fail "read_spef $spef: $message"
    }
    set parasitics "parasitics from [file tail $spef]"
    set origin "read [file normalize $spef]"
    if {[info exists ::env(CLOCK_SPEF_GIVEN)] && $::env(CLOCK_SPEF_GIVEN) ne ""} {
        append origin " (given by CLOCK_SPEF, not the corner's own extraction)"
    }
} else {
    source $::env(CLOCK_RC)
    estimate_parasitics -placement
    set parasitics "placement estimate"
    set origin "placement estimate, no SPEF read because the database is not routed"
}
puts "Parasitics  mode $mode, corner $corner: $origin"

# ----------------------------------------------------------------------
# Measurement
# ----------------------------------------------------------------------

set misses 0
set rows {}

proc add_row {args} {
    lappend ::rows $args
    if {[lindex $args end] eq "MISS"} {
        incr ::misses
    }
}

proc figure {value} {
    return [format %.3f $value]
}

proc is_macro_pin {pin} {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    return [[$inst getMaster] isBlock]
}

# Late arrival of the rising clock edge at every register of a clock
proc register_arrivals {clock} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        if {[is_macro_pin $pin]} continue
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    return $arrivals
}

proc mean {values} {
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    return [expr {$sum / max(1, [llength $values])}]
}

set means [dict create]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set arrivals [lsort -real [register_arrivals $clock]]
    if {![llength $arrivals]} continue
    set least [lindex $arrivals 0]
    set most  [lindex $arrivals end]
    set average [mean $arrivals]
    set skew [expr {$most - $least}]
    dict set means $name $average

    if {[dict exists $clock_limits $name]} {
        lassign [dict get $clock_limits $name] skew_limit insertion_limit
        set result [expr {$skew <= $skew_limit && $most <= $insertion_limit ? "ok" : "MISS"}]
        add_row $name [llength $arrivals] [figure $least] [figure $average] [figure $most] [figure $skew] \
            "$skew_limit / $insertion_limit" $result
    } else {
        add_row $name [llength $arrivals] [figure $least] [figure $average] [figure $most] [figure $skew] \
            "-" info
    }
}

# ----------------------------------------------------------------------
# Offset of cfg_clk from core_clk
# ----------------------------------------------------------------------

if {[dict exists $means $offset_clock] && [dict exists $means core_clk]} {
    set offset [expr {[dict get $means $offset_clock] - [dict get $means core_clk]}]
    set result [expr {abs($offset) <= $offset_limit ? "ok" : "MISS"}]
    add_row "$offset_clock - core_clk" - - [figure $offset] - - "+/- $offset_limit" $result
}

# ----------------------------------------------------------------------
# SRAM clock advance
# ----------------------------------------------------------------------

# Each macro's registers are those that drive its inputs or take its
# outputs. The advance is their mean arrival less the macro's clock pin
# arrival. The window holds at the slow corner, where the specification
# plans it; at the other corners the macro must still be ahead.
set macros {}
foreach master $macro_masters {
    set macros [concat $macros [get_cells * -filter "ref_name == $master"]]
}
foreach inst $macros {
    set inputs  [get_pins -of_objects $inst -filter "direction == input"]
    set outputs [get_pins -of_objects $inst -filter "direction == output"]
    set registers {}
    foreach cell [concat [get_fanin -to $inputs -startpoints_only -only_cells -flat] \
                         [get_fanout -from $outputs -endpoints_only -only_cells -flat]] {
        if {[get_full_name $cell] ne [get_full_name $inst]} {
            lappend registers $cell
        }
    }

    foreach clock_pin [get_pins -of_objects $inst -filter "is_clock == 1"] {
        set clocks [get_property $clock_pin clocks]
        if {![llength $clocks]} continue
        set clock [lindex $clocks 0]
        set arrivals {}
        foreach cell $registers {
            foreach pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] {
                if {[lsearch -exact [get_name [get_property $pin clocks]] [get_name $clock]] >= 0} {
                    lappend arrivals [get_property $pin arrival_max_rise]
                }
            }
        }
        if {![llength $arrivals]} continue
        set arrival [get_property $clock_pin arrival_max_rise]
        set advance [expr {[mean $arrivals] - $arrival}]
        if {$corner eq $advance_corner} {
            lassign $sram_advance low high
            set window "$low to $high"
            set result [expr {$advance >= $low && $advance <= $high ? "ok" : "MISS"}]
        } else {
            set window "above 0"
            set result [expr {$advance > 0 ? "ok" : "MISS"}]
        }
        add_row "[get_full_name $clock_pin]" [llength $arrivals] - [figure $arrival] - [figure $advance] $window $result
    }
}

# ----------------------------------------------------------------------
# Clock path slew
# ----------------------------------------------------------------------

# Only a set_max_transition with -clock_path in the constraints sets a
# limit here. Every pin of every tree is read, from the clock port to
# the register and macro clock pins.
set slew_limit ""
foreach sdc $::env(CLOCK_SDC) {
    set file [open $sdc]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^\s*set_max_transition\s+(?:-clock_path\s+)?([0-9.]+)\s.*-clock_path} $line -> value]
            || [regexp {^\s*set_max_transition\s+-clock_path\s+([0-9.]+)} $line -> value]} {
            set slew_limit $value
        }
    }
    close $file
}

if {$slew_limit ne ""} {
    set worst_pin ""
    set worst_slew 0.0
    set over 0
    set visited [dict create]
    set pending {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set slew [get_property $source slew_max]
            if {$slew > $worst_slew} {
                set worst_slew $slew
                set worst_pin [get_full_name $source]
            }
            incr over [expr {$slew > $slew_limit}]
            foreach load [get_pins -quiet -of_objects [get_nets [get_full_name $source]] -filter "direction == input"] {
                lappend pending $load
            }
        }
    }
    while {[llength $pending]} {
        set pin [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set name [get_full_name $pin]
        if {[dict exists $visited $name]} continue
        dict set visited $name 1

        set slew [get_property $pin slew_max]
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_pin $name
        }
        if {$slew > $slew_limit} {
            incr over
        }

        set net [get_nets -quiet -of_objects $pin]
        if {[get_property $pin direction] ne "input" && $net ne ""} {
            foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
                lappend pending $load
            }
        } elseif {[get_property $pin is_register_clock] == 0 && ![is_macro_pin $pin]} {
            foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
                if {[llength [get_property $output clocks]]} {
                    lappend pending $output
                }
            }
        }
    }
    set result [expr {$over ? "MISS" : "ok"}]
    add_row "clock path slew" [dict size $visited] - - [figure $worst_slew] "$over over" "$slew_limit" $result
    if {$over} {
        puts "Worst clock path slew [figure $worst_slew] ns at $worst_pin"
    }
}

# ----------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------

puts ""
puts "Clock tree, mode $mode, corner $corner, $parasitics, in ns"
puts ""
set format "%-6s %-6s %-44s %9s %8s %8s %8s %8s  %-12s %s"
puts [format $format mode corner clock registers min mean max skew limit result]
foreach row $rows {
    lassign $row item count least average most spread limit result
    if {$least eq "-"} continue
    puts [format $format $mode $corner $item $count $least $average $most $spread $limit $result]
}
puts ""
set format "%-6s %-6s %-44s %9s %8s %8s  %-12s %s"
puts [format $format mode corner "SRAM clock pin, offset or slew" registers arrival advance limit result]
foreach row $rows {
    lassign $row item count least average most spread limit result
    if {$least ne "-"} continue
    set arrival $average
    if {$average eq "-"} {
        set arrival $most
    }
    puts [format $format $mode $corner $item $count $arrival $spread $limit $result]
}
puts ""

if {$misses} {
    puts "MISS  $misses clock figures over their limits in mode $mode at corner $corner"
    exit 1
}
puts "PASS  every clock figure within its limit in mode $mode at corner $corner"
exit 0
