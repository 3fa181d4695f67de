# ======================================================================
# gray_skew.tcl  Gray pointer skew at the first synchronizer
# ======================================================================

# ----------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------

# Bit-to-bit skew at the first synchronizer stage must stay under this
# figure, in ns. The path limit is the capture clock's period.
set skew_limit 2.0

# Every Gray pointer bus: launching registers, first synchronizer stage,
# width, launch clock and capture clock.
set buses {}
foreach lane {0 1 2 3} {
    lappend buses [list u_lane$lane.write_gray u_lane$lane.u_write_sync.sync_stage1 6 rx_clk$lane core_clk]
    lappend buses [list u_lane$lane.read_gray  u_lane$lane.u_read_sync.sync_stage1  6 core_clk rx_clk$lane]
}

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

proc fail {message} {
    puts "MISS  $message"
    exit 1
}

foreach name {GRAY_ODB GRAY_CORNER GRAY_LIBS GRAY_SDC GRAY_RC} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        fail "$name is not set"
    }
}
set corner $::env(GRAY_CORNER)
foreach file [concat $::env(GRAY_ODB) $::env(GRAY_LIBS) $::env(GRAY_SDC) $::env(GRAY_RC)] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

foreach liberty $::env(GRAY_LIBS) {
    read_liberty $liberty
}
read_db $::env(GRAY_ODB)

foreach sdc $::env(GRAY_SDC) {
    read_sdc $sdc
}

# A clock whose port still drives its sinks directly has no tree yet, as
# in a placed database. It is kept ideal, because an unbuffered net of
# thousands of sinks would give latencies of tens of ns.
set ideal_clocks {}
foreach clock [all_clocks] {
    set loads 0
    foreach source [get_property $clock sources] {
        set net [get_nets -quiet [get_full_name $source]]
        if {$net ne ""} {
            incr loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        }
    }
    if {$loads > 32} {
        lappend ideal_clocks [get_name $clock]
    } else {
        set_propagated_clock $clock
    }
}
if {[llength $ideal_clocks]} {
    set clocking "ideal clocks for [join $ideal_clocks {, }] (no tree)"
} else {
    set clocking "propagated clocks"
}

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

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
# earlier extraction would be read without a warning. A database with no
# routing takes global routes where it has them, else placement.
set spef [string trim [expr {[info exists ::env(GRAY_SPEF)] ? $::env(GRAY_SPEF) : ""}]]
source $::env(GRAY_RC)
if {[database_routed]} {
    if {$spef eq ""} {
        fail "no SPEF given for corner $corner of a routed database"
    }
    if {![file readable $spef]} {
        fail "cannot read $spef for corner $corner"
    }
    if {[file mtime $spef] < [file mtime $::env(GRAY_ODB)]} {
        fail "$spef is older than $::env(GRAY_ODB)"
    }
    if {[catch {read_spef $spef} message]} {
        fail "read_spef $spef: $message"
    }
    set parasitics "parasitics from [file tail $spef]"
    set origin "read [file normalize $spef]"
    if {[info exists ::env(GRAY_SPEF_GIVEN)] && $::env(GRAY_SPEF_GIVEN) ne ""} {
        append origin " (given by GRAY_SPEF, not the corner's own extraction)"
    }
} elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
    set parasitics "global routing estimate"
    set origin "global routing estimate, no SPEF read because the database is not routed"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
    set origin "placement estimate, no SPEF read because the database is not routed"
}
puts "Parasitics  corner $corner: $origin"

# ----------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------

proc figure {value} {
    return [format %.3f $value]
}

# Early or late arrival at a pin, over both transitions. An unclocked
# pin gives no finite value and the caller treats it as not found.
proc arrival {pin side {edges {rise fall}}} {
    set values {}
    foreach edge $edges {
        set value [get_property $pin arrival_${side}_$edge]
        if {[string is double -strict $value] && abs($value) < 1e6} {
            lappend values $value
        }
    }
    if {![llength $values]} {
        return ""
    }
    return [expr {$side eq "max" ? [tcl::mathfunc::max {*}$values] : [tcl::mathfunc::min {*}$values]}]
}

# Registers of a bus by bit, from names such as base[3]$_DFF_PN0_
proc bus_registers {base} {
    set found [dict create]
    set pattern "^[string map {. \\.} $base]\\\[(\\d+)\\\](\\\$.*)?\$"
    foreach cell [get_cells -quiet $base*] {
        if {![regexp $pattern [get_full_name $cell] -> bit]} continue
        if {![llength [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]]} continue
        dict lappend found $bit $cell
    }
    return $found
}

proc clock_names {pin} {
    set names {}
    foreach clock [get_property $pin clocks] {
        lappend names [get_name $clock]
    }
    return $names
}

# ----------------------------------------------------------------------
# Measurement
# ----------------------------------------------------------------------

# For each bit, the arrival at the first-stage D pin is taken from the
# launch clock edge at its source port, so it holds the launch clock
# latency and the data path. The skew of a bus is its latest late
# arrival less its earliest early arrival, over every bit. The path
# delay of a bit is its late D arrival less the late launch clock
# latency, as the constraints time it with clock latency left out.
set bit_rows {}
set bus_rows {}
set misses 0

foreach bus $buses {
    lassign $bus launch_base capture_base width launch_clock capture_clock
    set launches [bus_registers $launch_base]
    set captures [bus_registers $capture_base]
    set problems {}
    set earliest ""
    set latest ""
    set longest ""

    for {set bit 0} {$bit < $width} {incr bit} {
        if {![dict exists $captures $bit] || [llength [dict get $captures $bit]] != 1} {
            lappend problems "stage $bit not found"
            continue
        }
        set capture [dict get $captures $bit]
        set data_pin [get_pins -quiet -of_objects $capture -filter "lib_pin_name == D"]
        set capture_pin [get_pins -of_objects $capture -filter "is_register_clock == 1"]
        if {[llength $data_pin] != 1} {
            lappend problems "stage $bit has no D pin"
            continue
        }
        if {[clock_names $capture_pin] ne $capture_clock} {
            lappend problems "stage $bit clocked by [clock_names $capture_pin]"
            continue
        }

        # The first stage must take the launching register alone
        set starts [get_fanin -to $data_pin -startpoints_only -only_cells -flat]
        if {![dict exists $launches $bit] || [llength $starts] != 1
            || [get_full_name [lindex $starts 0]] ne [get_full_name [dict get $launches $bit]]} {
            lappend problems "bit $bit launch not found"
            continue
        }
        set launch [dict get $launches $bit]
        set launch_pin [get_pins -of_objects $launch -filter "is_register_clock == 1"]
        if {[clock_names $launch_pin] ne $launch_clock} {
            lappend problems "bit $bit launched by [clock_names $launch_pin]"
            continue
        }

        # An ideal launch clock has no latency, whatever arrival its
        # unbuffered net shows at the pin.
        if {$launch_clock in $ideal_clocks} {
            set latency_early 0.0
            set latency_late  0.0
        } else {
            set latency_early [arrival $launch_pin min rise]
            set latency_late  [arrival $launch_pin max rise]
        }
        set early [arrival $data_pin min]
        set late  [arrival $data_pin max]
        if {"" in [list $latency_early $latency_late $early $late]} {
            lappend problems "bit $bit has no arrival"
            continue
        }
        set path [expr {$late - $latency_late}]

        if {$earliest eq "" || $early < $earliest} { set earliest $early }
        if {$latest eq "" || $late > $latest} { set latest $late }
        if {$longest eq "" || $path > $longest} { set longest $path }
        lappend bit_rows [list $launch_base $bit [get_full_name $capture] \
            [figure $latency_early] [figure $latency_late] [figure $early] [figure $late] [figure $path]]
    }

    set period [get_property [get_clocks -quiet $capture_clock] period]
    if {[llength $problems] || $earliest eq "" || ![string is double -strict $period]} {
        incr misses
        lappend bus_rows [list $launch_base $launch_clock $capture_clock - - - $skew_limit - - MISS]
        foreach problem $problems {
            puts "MISS  $launch_base $problem"
        }
        continue
    }

    set skew [expr {$latest - $earliest}]
    set result [expr {$skew < $skew_limit && $longest <= $period ? "ok" : "MISS"}]
    if {$result eq "MISS"} {
        incr misses
    }
    lappend bus_rows [list $launch_base $launch_clock $capture_clock [figure $earliest] [figure $latest] \
        [figure $skew] $skew_limit [figure $longest] [figure $period] $result]
}

# A multi-bit synchronizer that the list above leaves out is a new bus
# that has not been measured.
set listed {}
foreach bus $buses {
    lappend listed [lindex $bus 1]
}
set unlisted {}
foreach cell [get_cells -quiet *sync_stage1*] {
    if {[regexp {^(.*\.sync_stage1)\[\d+\]} [get_full_name $cell] -> base]
        && $base ni $listed && $base ni $unlisted} {
        lappend unlisted $base
    }
}
foreach base $unlisted {
    puts "MISS  $base is a synchronizer bus that no entry covers"
}

# ----------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------

puts ""
puts "Gray pointer arrivals at the first synchronizer stage, corner $corner, $parasitics, $clocking, in ns"
puts ""
set format "%-6s %-20s %3s  %-46s %9s %9s %9s %9s %7s"
puts [format $format corner bus bit "first stage" "clk early" "clk late" "D early" "D late" path]
foreach row $bit_rows {
    lassign $row bus bit capture latency_early latency_late early late path
    puts [format $format $corner $bus $bit $capture $latency_early $latency_late $early $late $path]
}

puts ""
set format "%-6s %-20s %-8s %-8s %9s %9s %7s %6s %7s %7s  %s"
puts [format $format corner bus launch capture earliest latest skew limit path period result]
foreach row $bus_rows {
    puts [format $format $corner {*}$row]
}
puts ""

if {$misses || [llength $unlisted]} {
    puts "MISS  $misses of [llength $buses] Gray pointer buses over their limits or not found, [llength $unlisted] not covered, at corner $corner"
    exit 1
}
puts "PASS  every Gray pointer bus within its limits at corner $corner"
exit 0
