# ======================================================================
# eco_probe.tcl  the neighbourhood of each router marker of an ECO round
# ======================================================================

# Reads the database that a failed ECO round kept, its marker report and
# the round's input database, and writes for each marker the cells
# around it (new, resized, moved or unchanged against the input, and
# their placement status), the pins of the marker's nets there with
# their access points, and the wire points of those nets in the window.
# ECO_PROBE_ODB, ECO_PROBE_BASE, ECO_PROBE_DRC, ECO_PROBE_WINDOW (um).

proc env_var_or_default { name default } {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

read_db $::env(ECO_PROBE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(ECO_PROBE_BASE)
set base [[$base_db getChip] getBlock]
set window [expr {round([env_var_or_default ECO_PROBE_WINDOW 4.0] * $dbu)}]

proc um { value } { format %.3f [expr {double($value) / $::dbu}] }
proc point { x y } { return "([um $x], [um $y])" }

# Markers: type, sources, box and layer
set markers {}
set channel [open $::env(ECO_PROBE_DRC) r]
set type ""
set sources {}
while {[gets $channel line] >= 0} {
    if {[regexp {violation type: (.*)$} $line -> type]} { continue }
    if {[regexp {srcs: (.*)$} $line -> text]} {
        set sources [regexp -all -inline {net:\S+|inst:\S+|obs:\S+|\S+} $text]
        continue
    }
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
        lappend markers [list [string trim $type] $sources \
            [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] $layer]
        continue
    }
    if {[string trim $line] ne ""} { error "eco_probe: unparsed line in $::env(ECO_PROBE_DRC): $line" }
}
close $channel
if {[llength $markers] == 0} { error "eco_probe: no marker in $::env(ECO_PROBE_DRC)" }
puts "markers [llength $markers]"

proc inside { x y box } {
    lassign $box x0 y0 x1 y1
    expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}
}

proc overlaps { rect box } {
    lassign $rect a0 b0 a1 b1
    lassign $box x0 y0 x1 y1
    expr {$a1 >= $x0 && $a0 <= $x1 && $b1 >= $y0 && $b0 <= $y1}
}

proc cell_state { inst } {
    set old [$::base findInst [$inst getName]]
    if {$old eq "NULL"} { return "new" }
    set words {}
    if {[[$old getMaster] getName] ne [[$inst getMaster] getName]} {
        lappend words "resized from [[$old getMaster] getName]"
    }
    lassign [$old getLocation] ox oy
    lassign [$inst getLocation] nx ny
    if {$ox != $nx || $oy != $ny || [$old getOrient] ne [$inst getOrient]} {
        lappend words "moved from [point $ox $oy] [$old getOrient]"
    }
    if {[llength $words] == 0} { return "unchanged" }
    return [join $words ", "]
}

proc wire_points { net box } {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return [list "no wire"] }
    set lines {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set path 0
    set status ""
    set last ""
    while {1} {
        set op [$decoder next]
        if {$op == 12} { break }
        if {$op == 0 || $op == 1 || $op == 2} {
            incr path
            set status [expr {$op == 0 ? [$decoder getWireType] : "branch"}]
            set last ""
        }
        if {$op == 4 || $op == 5 || $op == 0 || $op == 1} {
            if {[catch {$decoder getPoint} here]} { continue }
            lassign $here x y
            set layer [[$decoder getLayer] getName]
            if {$last ne ""} {
                lassign $last lx ly
                set segment [list [expr {min($lx, $x)}] [expr {min($ly, $y)}] [expr {max($lx, $x)}] [expr {max($ly, $y)}]]
                if {[overlaps $segment $box]} {
                    lappend lines "path $path ($status) $layer [point $lx $ly] to [point $x $y]"
                }
            } elseif {[inside $x $y $box]} {
                lappend lines "path $path ($status) $layer at [point $x $y]"
            }
            set last [list $x $y]
        }
        if {$op == 7 && $last ne "" && [inside {*}$last $box]} {
            lappend lines "path $path via [[$decoder getTechVia] getName] at [point {*}$last]"
        }
    }
    return $lines
}

set number 0
foreach marker $markers {
    incr number
    lassign $marker type sources x0 y0 x1 y1 layer
    puts ""
    puts "marker $number: $type on $layer, [point $x0 $y0]-[point $x1 $y1], $sources"
    set box [list [expr {$x0 - $window}] [expr {$y0 - $window}] [expr {$x1 + $window}] [expr {$y1 + $window}]]
    puts "  cells within [um $window] um:"
    foreach inst [$block getInsts] {
        set bbox [$inst getBBox]
        if {![overlaps [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]] $box]} { continue }
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} { continue }
        puts [format "    %-48s %-18s %s-%s %-4s %-7s %s" [$inst getName] [[$inst getMaster] getName] \
            [point [$bbox xMin] [$bbox yMin]] [point [$bbox xMax] [$bbox yMax]] [$inst getOrient] \
            [$inst getPlacementStatus] [cell_state $inst]]
    }
    foreach source $sources {
        if {![regexp {^net:(.*)$} $source -> name]} { continue }
        set net [$block findNet $name]
        if {$net eq "NULL"} { puts "  net $name: not found"; continue }
        puts "  net $name ([$net getSigType], [llength [$net getITerms]] pins, [expr {[$base findNet $name] eq "NULL" ? "new" : "in the input"}])"
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set bbox [$inst getBBox]
            if {![overlaps [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]] $box]} { continue }
            set points {}
            foreach access [$iterm getPrefAccessPoints] {
                lassign [$access getPoint] ax ay
                set at [odb::new_Point $ax $ay]
                [$inst getTransform] apply $at
                lappend points "[[$access getLayer] getName] [point [$at getX] [$at getY]]"
            }
            set shapes {}
            foreach geometry [$iterm getGeometries] {
                lassign $geometry shape_layer rect
                lappend shapes "[$shape_layer getName] [point [$rect xMin] [$rect yMin]]-[point [$rect xMax] [$rect yMax]]"
            }
            puts "    pin [$inst getName]/[[$iterm getMTerm] getName]: access [join $points {; }]"
            puts "      shapes [join $shapes {; }]"
        }
        foreach line [wire_points $net $box] { puts "    $line" }
    }
}
