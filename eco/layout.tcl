# ======================================================================
# layout.tcl  counter saturation patched into the final layout of make signoff
# ======================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(V11_ROOT)/flow/eco_util.tcl
source $::env(V11_ROOT)/flow/eco_wires.tcl

set changes [open $::env(V11_CHANGES) w]

proc record { channel line } {
    puts $channel $line
    flush $channel
    puts $line
}

# ----------------------------------------------------------------------
# Database, constraints and parasitics
# ----------------------------------------------------------------------

log_cmd read_db $::env(V11_START_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
record $changes [format "%-22s %s" "start" $::env(V11_START_ODB)]

set ::clock_tree_built 1
log_cmd read_sdc $::env(RSE_SDC)
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
    source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl

foreach corner $::env(CORNERS) {
    log_cmd read_spef -corner $corner $::env(V11_SPEF_[string toupper $corner])
}

# Changed nets are estimated with sign-off's corner scaling
foreach corner $::env(CORNERS) {
    set scale [dict get [dict create slow $::env(V11_SLOW_CAP) typ 1.0 fast $::env(V11_FAST_CAP)] $corner]
    set scene [sta::find_scene $corner]
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getRoutingLevel] == 0} { continue }
        est::set_layer_rc_cmd $layer $scene [est::layer_resistance $layer $scene] \
            [expr {[est::layer_capacitance $layer $scene] * $scale}]
    }
}

# ----------------------------------------------------------------------
# Snapshot
# ----------------------------------------------------------------------

set filler_masters $::env(FILL_CELLS)

proc is_filler { inst } {
    expr {[lsearch -exact $::filler_masters [[$inst getMaster] getName]] >= 0}
}

proc instance_state { block } {
    set state [dict create]
    foreach inst [$block getInsts] {
        if {[is_filler $inst]} { continue }
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $state
}

proc net_pins { block } {
    set pins [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} { continue }
        set terms {}
        foreach iterm [$net getITerms] {
            lappend terms "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        dict set pins [$net getName] [lsort $terms]
    }
    return $pins
}

set cells_before [instance_state $block]
set pins_before  [net_pins $block]

foreach corner {slow fast} {
    record $changes [format "%-22s setup %8.3f ns  hold %8.3f ns" "before $corner" \
        [worst_slack $corner max] [worst_slack $corner min]]
}

# ----------------------------------------------------------------------
# Counters found by structure
# ----------------------------------------------------------------------

# A counter is the 32 flip-flops u_regs.count[32n to 32n+31]. Its event
# register is the u_regs.event_seen flip-flop whose output reaches their
# D pins through logic. Synthesis merged the event registers of the
# pkts_out and frames_out counters of each segmenter, so one event net
# can serve two counters.
proc is_register { inst } {
    expr {[[$inst getMaster] findMTerm CLK] ne "NULL"}
}

proc register_pins_reached { net } {
    set seen [dict create]
    set reached [dict create]
    set nets [list $net]
    while {[llength $nets] > 0} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {[dict exists $seen [$net getName]]} { continue }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} { continue }
            set inst [$iterm getInst]
            if {[is_register $inst]} {
                dict set reached "[$inst getName]/[[$iterm getMTerm] getName]" 1
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return [dict keys $reached]
}

set counter_bits [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^u_regs\.count\\?\[(\d+)\\?\]} [$inst getName] -> index]} { continue }
    if {![is_register $inst]} { continue }
    dict set counter_bits [expr {$index / 32}] [expr {$index % 32}] $inst
}
set counters [lsort -integer [dict keys $counter_bits]]
if {[llength $counters] != 25} {
    error "v11: [llength $counters] counters found, 25 expected"
}
foreach counter $counters {
    if {[dict size [dict get $counter_bits $counter]] != 32} {
        error "v11: counter $counter has [dict size [dict get $counter_bits $counter]] flip-flops"
    }
}

# Counter of each D pin
set d_pin_counter [dict create]
dict for {counter bits} $counter_bits {
    dict for {bit inst} $bits {
        dict set d_pin_counter "[$inst getName]/D" $counter
    }
}

proc counters_reached { net } {
    set found [dict create]
    foreach pin [register_pins_reached $net] {
        if {[dict exists $::d_pin_counter $pin]} {
            dict incr found [dict get $::d_pin_counter $pin]
        }
    }
    return $found
}

set event_net [dict create]
foreach inst [$block getInsts] {
    if {![string match {u_regs.event_seen*} [$inst getName]] || ![is_register $inst]} { continue }
    set net [[$inst findITerm Q] getNet]
    dict for {counter pins} [counters_reached $net] {
        if {$pins != 32} {
            error "v11: [$inst getName] reaches $pins D pins of counter $counter, 32 expected"
        }
        if {[dict exists $event_net $counter]} {
            error "v11: counter $counter has two event registers"
        }
        dict set event_net $counter $net
    }
}
foreach counter $counters {
    if {![dict exists $event_net $counter]} { error "v11: no event register for counter $counter" }
}
record $changes [format "%-22s %d counters, %d event nets" "found" [llength $counters] \
    [llength [lsort -unique [lmap net [dict values $event_net] {$net getName}]]]]

# ----------------------------------------------------------------------
# Clock tree held
# ----------------------------------------------------------------------

set held_nets [dict create]
foreach net [sta::find_all_clk_nets] {
    dict set held_nets [$net getName] 1
}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} { dict set held_nets [$net getName] 1 }
}
set clock_cells [dict create]
foreach name [dict keys $held_nets] {
    foreach iterm [[$block findNet $name] getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            dict set clock_cells [$inst getName] [[$inst getMaster] getName]
        }
    }
}
set clock_segments [rse_clock_metal2_segments $block [dict keys $held_nets]]
record $changes [format "%-22s %d nets, %d driving cells" "clock held" [dict size $held_nets] [dict size $clock_cells]]

log_cmd global_route -start_incremental

# ----------------------------------------------------------------------
# Saturation gates
# ----------------------------------------------------------------------

# For each counter, with q its 32 flip-flop outputs, e its event net and
# d the D inputs that the layout's step logic computes:
#   held        = e & (&q)          ten and4 on the bits, then and3 with e
#   bit 0       = d[0] | held       or2
#   fix_n       = d[0] | ~held      nand2b, one for each half of the bits
#                                   and a buffer for each eight bits
#   bit n       = d[n] | ~fix_n     nand2b for each of bits 1 to 31
# At all ones with an event and no clear, the step logic wraps every d to 0,
# and the gates force the bits back to 1. With a clear in that cycle d is
# 1 at bit 0 and 0 elsewhere, which is already 1.1's value, so d[0]
# switches the fix off. Elsewhere held is 0 and d passes unchanged. The
# fix reaches the 31 bits, spread over up to 470 by 280 um, through two
# nand2b and four buffers, so that no net has more than eight loads.
#
# Gating e itself, at the head of the step logic, would be far
# fewer gates, but that logic ripples from e and bits 0 to 2 through all
# 32 bits in about 6.3 ns at the slow corner, and the 32-input AND ahead
# of it left -0.967 ns on global routes (trial v11b). Here the AND runs
# beside the ripple, whose end gains one gate.
set tech_masters [dict create]
foreach cell {and4_2 and3_2 nand2b_2 buf_2 nand2b_1 or2_2} {
    set master [[ord::get_db] findMaster sg13g2_$cell]
    if {$master eq "NULL"} { error "v11: no master sg13g2_$cell" }
    dict set tech_masters $cell $master
}

# New cells with the points around which each is placed
set new_cells {}
set anchors [dict create]

proc add_cell { cell name connections points } {
    set inst [odb::dbInst_create $::block [dict get $::tech_masters $cell] $name]
    dict for {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    lappend ::new_cells $inst
    dict set ::anchors $name $points
    return $inst
}

proc add_net { name } {
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
    return $net
}

proc centre { points } {
    set x 0
    set y 0
    foreach point $points {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc inst_centre { inst } {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Bits cut in two halves across the longer side of their box, each cut
# then improved by exchanging pairs of bits while that shortens the sum of
# squared distances to the two halves' centres, down to groups of four:
# entries {bit x y}
proc centre_of { entries } {
    set x 0.0
    set y 0.0
    foreach entry $entries {
        set x [expr {$x + [lindex $entry 1]}]
        set y [expr {$y + [lindex $entry 2]}]
    }
    return [list [expr {$x / [llength $entries]}] [expr {$y / [llength $entries]}]]
}

proc spread { entry point } {
    expr {([lindex $entry 1] - [lindex $point 0]) ** 2 + ([lindex $entry 2] - [lindex $point 1]) ** 2}
}

proc split_bits { entries size } {
    if {[llength $entries] <= $size} { return [list $entries] }
    set xs [lmap entry $entries {lindex $entry 1}]
    set ys [lmap entry $entries {lindex $entry 2}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set high [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide >= $high ? 1 : 2}] $entries]
    set half [expr {[llength $entries] / 2}]
    set first [lrange $sorted 0 [expr {$half - 1}]]
    set second [lrange $sorted $half end]
    for {set pass 0} {$pass < 20} {incr pass} {
        set swapped 0
        for {set i 0} {$i < [llength $first]} {incr i} {
            for {set j 0} {$j < [llength $second]} {incr j} {
                set one [centre_of $first]
                set two [centre_of $second]
                set a [lindex $first $i]
                set b [lindex $second $j]
                if {[spread $a $two] + [spread $b $one] < [spread $a $one] + [spread $b $two]} {
                    lset first $i $b
                    lset second $j $a
                    set swapped 1
                }
            }
        }
        if {!$swapped} { break }
    }
    return [concat [split_bits $first $size] [split_bits $second $size]]
}

set event_register [dict create]
foreach counter $counters {
    foreach iterm [[dict get $event_net $counter] getITerms] {
        if {[$iterm isOutputSignal]} { dict set event_register $counter [$iterm getInst] }
    }
}

set removed_cells {}
foreach counter $counters {
    set bits  [dict get $counter_bits $counter]
    set event [dict get $event_net $counter]
    set stem  eco_sat${counter}

    # Groups of four by place, in pairs (the fix gates' clusters) and
    # halves, each gate at the centre of the bits it serves
    set entries {}
    dict for {bit inst} $bits {
        lappend entries [list $bit {*}[inst_centre $inst]]
    }
    set group_bits {}
    set group_anchor {}
    foreach members [split_bits $entries 4] {
        set members [lsort -integer -index 0 $members]
        lappend group_bits [lmap entry $members {lindex $entry 0}]
        lappend group_anchor [lmap entry $members {lrange $entry 1 2}]
    }

    set groups {}
    set group_points {}
    foreach members $group_bits points $group_anchor group {0 1 2 3 4 5 6 7} {
        set net [add_net ${stem}_low$group]
        set connections [dict create X $net]
        foreach pin {A B C D} bit $members {
            dict set connections $pin [[[dict get $bits $bit] findITerm Q] getNet]
        }
        add_cell and4_2 ${stem}_and4_$group $connections $points
        lappend groups $net
        lappend group_points [centre $points]
    }
    set halves {}
    set half_points {}
    foreach half {0 1} {
        set net [add_net ${stem}_half$half]
        set first [expr {4 * $half}]
        set points [lrange $group_points $first [expr {$first + 3}]]
        add_cell and4_2 ${stem}_and4_[expr {8 + $half}] [dict create A [lindex $groups $first] \
            B [lindex $groups [expr {$first + 1}]] C [lindex $groups [expr {$first + 2}]] \
            D [lindex $groups [expr {$first + 3}]] X $net] $points
        lappend halves $net
        lappend half_points [centre $points]
    }
    set held [add_net ${stem}_held]
    add_cell and3_2 ${stem}_and3 [dict create A [lindex $halves 0] B [lindex $halves 1] C $event X $held] \
        [list [inst_centre [dict get $event_register $counter]]]

    # Bit 0, and the fix for each half and each pair of groups
    set first_bit [dict get $bits 0]
    set first_d [[$first_bit findITerm D] getNet]
    set new_d [add_net ${stem}_d0]
    [$first_bit findITerm D] disconnect
    [$first_bit findITerm D] connect $new_d
    add_cell or2_2 ${stem}_bit_0 [dict create A $first_d B $held X $new_d] [list [inst_centre $first_bit]]

    # The layout's gate of bit 0 drives its copy for the fix gates through
    # a buffer beside it (an xor2_1 read 1.24 ns of slew on the two fix
    # gates' wire without one, trial v11h)
    set first_copy [add_net ${stem}_d0_copy]
    set first_driver ""
    foreach iterm [$first_d getITerms] {
        if {[$iterm isOutputSignal]} { set first_driver [$iterm getInst] }
    }
    if {$first_driver eq ""} { error "v11: no driver of [$first_d getName]" }
    add_cell buf_2 ${stem}_d0_buffer [dict create A $first_d X $first_copy] [list [inst_centre $first_driver]]

    foreach half {0 1} {
        set fix [add_net ${stem}_fix$half]
        add_cell nand2b_2 ${stem}_fix_$half [dict create A_N $first_copy B $held Y $fix] \
            [list [lindex $half_points $half]]
        foreach pair {0 1} {
            set pair_groups [list [expr {4 * $half + 2 * $pair}] [expr {4 * $half + 2 * $pair + 1}]]
            set pair_bits [concat {*}[lmap group $pair_groups {lindex $group_bits $group}]]
            set pair_points [lmap bit $pair_bits {inst_centre [dict get $bits $bit]}]
            set name ${stem}_fix_n[expr {2 * $half + $pair}]
            set fix_n [add_net ${name}_net]
            add_cell buf_2 $name [dict create A $fix X $fix_n] [list [centre $pair_points]]
            foreach bit $pair_bits {
                if {$bit == 0} { continue }
                set flop [dict get $bits $bit]
                set old_d [[$flop findITerm D] getNet]
                set new_d [add_net ${stem}_d$bit]
                [$flop findITerm D] disconnect
                [$flop findITerm D] connect $new_d
                add_cell nand2b_1 ${stem}_bit_$bit [dict create A_N $old_d B $fix_n Y $new_d] [list [inst_centre $flop]]
            }
        }
    }
}
record $changes [format "%-22s %d cells for %d counters" "gates added" [llength $new_cells] [llength $counters]]
record $changes [format "%-22s %d %s" "cells removed" [llength $removed_cells] [join $removed_cells ", "]]

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

# Each new cell starts at the mean of the cells it serves. All fill is
# lifted, as in the closure ECO stage, so that legalization and the
# antenna repair find free sites; every other cell is locked while the
# new ones are legalized, and fill is placed again after routing.
foreach inst $new_cells {
    lassign [centre [dict get $anchors [$inst getName]]] x y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    $inst setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
    $inst setPlacementStatus PLACED
}

set lifted 0
foreach inst [$block getInsts] {
    if {![is_filler $inst]} { continue }
    odb::dbInst_destroy $inst
    incr lifted
}
record $changes [format "%-22s %d fill cells" "fill lifted" $lifted]

# Signal pins of a cell with a held clock segment within one Metal2 pitch
# of their Metal1 shape, on a track over it or beside it: a stricter form
# of the closure ECO's test (rse_blocked_pins), which asks that every
# track over the pin be taken across the pin itself
set metal2_grid [lsort -integer -unique [[$block findTrackGrid [[$block getTech] findLayer Metal2]] getGridX]]
set metal2_pitch [expr {[lindex $metal2_grid 1] - [lindex $metal2_grid 0]}]

proc crowded_pins { inst segments tracks pitch } {
    lassign $segments vertical horizontal
    set crowded {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} { continue }
        set net [$iterm getNet]
        if {$net eq "NULL" || [dict exists $::held_nets [$net getName]]} { continue }
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            if {[$layer getName] ne "Metal1"} { continue }
            set x0 [$rect xMin]; set x1 [$rect xMax]
            set y0 [$rect yMin]; set y1 [$rect yMax]
            foreach x $tracks {
                if {$x < $x0 - $pitch || $x > $x1 + $pitch} { continue }
                set hit 0
                if {[dict exists $vertical $x]} {
                    foreach span [dict get $vertical $x] {
                        lassign $span s0 s1
                        if {$s1 >= $y0 - $pitch && $s0 <= $y1 + $pitch} { set hit 1; break }
                    }
                }
                if {!$hit} {
                    foreach span $horizontal {
                        lassign $span y s0 s1
                        if {$y >= $y0 - $pitch && $y <= $y1 + $pitch && $s0 <= $x && $s1 >= $x} { set hit 1; break }
                    }
                }
                if {$hit} { lappend crowded [[$iterm getMTerm] getName]; break }
            }
        }
    }
    return [lsort -unique $crowded]
}

# Legalization moves only the given cells, with every other cell locked.
# The closure ECO's clock-track move gives up after three legalizations;
# with its blockages kept, it is called again up to three times, since
# some of the new cells land beside several held clock wires in turn.
proc legalize { free label } {
    set free_names [dict create]
    foreach inst $free { dict set free_names [$inst getName] 1 }
    set locked {}
    foreach inst [$::block getInsts] {
        if {[dict exists $free_names [$inst getName]]} { continue }
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    log_cmd detailed_placement
    for {set call 1} {[catch {rse_clear_clock_tracks $::block} message]} {incr call} {
        if {$call >= 4 || ![string match "*after three legalizations*" $message]} { error $message }
        record $::changes [format "%-22s %s" "clock tracks again" $message]
    }

    # A new cell with a held clock wire within one Metal2 pitch of a signal
    # pin is moved as well: in trials v11l to v11n a nand2b_1 left a Metal2
    # spacing marker against a clock net whose Metal3-to-Metal2 via landed
    # 0.27 um above its input pin, on the pin's own track, which rerouting
    # the clock net did not clear in 64 iterations.
    for {set attempt 1} {1} {incr attempt} {
        set crowded {}
        foreach inst $free {
            set box [$inst getBBox]
            set pins [crowded_pins $inst $::clock_segments \
                [rse_metal2_tracks $::block [expr {[$box xMin] - $::metal2_pitch}] [expr {[$box xMax] + $::metal2_pitch}]] \
                $::metal2_pitch]
            if {[llength $pins] > 0} { lappend crowded [list $inst $pins] }
        }
        if {[llength $crowded] == 0} { break }
        if {$attempt > 6} { error "v11: [llength $crowded] new cells still beside clock wires after six moves" }
        foreach entry $crowded {
            lassign $entry inst pins
            set box [$inst getBBox]
            lappend ::rse_track_blockages [odb::dbBlockage_create $::block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        record $::changes [format "%-22s %d cells, move %d" "clock wire beside pin" [llength $crowded] $attempt]
        log_cmd detailed_placement
    }
    check_placement -verbose
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    record $::changes [format "%-22s %d cells on free sites, %d moves off clock tracks so far" $label \
        [llength $free] [llength $::rse_track_blockages]]
}

legalize $new_cells "legalized"
log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/v11_congestion.rpt

# ----------------------------------------------------------------------
# Nets to route
# ----------------------------------------------------------------------

proc changed_nets { block } {
    set cells_after [instance_state $block]
    set moved_cells [dict create]
    dict for {name state} $cells_after {
        if {![dict exists $::cells_before $name] || [dict get $::cells_before $name] ne $state} {
            dict set moved_cells $name 1
        }
    }
    set nets {}
    dict for {name terms} [net_pins $block] {
        if {[dict exists $::held_nets $name]} { continue }
        set touched [expr {![dict exists $::pins_before $name] || [dict get $::pins_before $name] ne $terms}]
        foreach term $terms {
            if {$touched} { break }
            set touched [dict exists $moved_cells [lindex [split $term /] 0]]
        }
        if {$touched} { lappend nets $name }
    }
    return $nets
}

# Global-route parasitics for the changed nets, extraction for the rest
proc time_changed_nets { block label } {
    set changed [dict create]
    foreach name [changed_nets $block] {
        dict set changed [string map {\\ ""} $name] 1
    }
    set estimate [file join $::env(OBJECTS_DIR) v11_estimate.spef]
    log_cmd estimate_parasitics -global_routing -spef_file $estimate
    foreach corner $::env(CORNERS) {
        set sections [file rootname $estimate]_$corner.spef
        set spef [file join $::env(OBJECTS_DIR) v11_$corner.spef]
        spef_with_sections $::env(V11_SPEF_[string toupper $corner]) $sections $spef $changed
        log_cmd read_spef -corner $corner $spef
        file delete $sections $spef
    }
    foreach corner $::env(CORNERS) {
        record $::changes [format "%-22s setup %8.3f ns  hold %8.3f ns" "$label $corner" \
            [worst_slack $corner max] [worst_slack $corner min]]
    }
}

time_changed_nets $block "global route"

proc write_kept { message } {
    file mkdir $::env(V11_KEEP_DIR)
    log_cmd write_db [file join $::env(V11_KEEP_DIR) v11_placed.odb]
    error $message
}

proc slew_of { name } {
    set slew 0.0
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $name]] {
        set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    return $slew
}

# The new nets must read within the slew margin of the limit on their
# global routes, as the closure ECO keeps the nets it changes. Every new
# gate is already of the largest size the library has for it.
set slew_limit [expr {$::env(ECO_SLEW_LIMIT) * (1.0 - $::env(ECO_SLEW_MARGIN) / 100.0)}]
set over 0
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} { continue }
        set slew [slew_of [[$iterm getNet] getName]]
        if {$slew <= $slew_limit} { continue }
        record $changes [format "%-22s %s (%s) net %s at %.3f ns" "over slew margin" [$inst getName] \
            [[$inst getMaster] getName] [[$iterm getNet] getName] $slew]
        incr over
    }
}
if {$over > 0} {
    write_kept "v11: $over new nets over the slew margin of $slew_limit ns"
}
record $changes [format "%-22s every new net at most %.3f ns" "slew margin" $slew_limit]

# Nets of the layout's own cells that the ECO changed are held to the same
# margin. Those cells keep their size, so a register or event net over it
# hands its new load to a buffer beside its driver (tap buffer), as the
# closure ECO buffers a driver of the one size.
proc release_nets_over { block } {
    set over {}
    foreach name [changed_nets $block] {
        if {[string match eco_sat* $name]} { continue }
        set slew [slew_of $name]
        if {$slew > $::slew_limit} { lappend over [list $name $slew] }
    }
    return $over
}

set over [release_nets_over $block]
if {[llength $over] > 0} {
    log_cmd global_route -start_incremental
    set taps {}
    foreach entry $over {
        lassign $entry name slew
        set net [$block findNet $name]
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            if {[$iterm isInputSignal] && [string match eco_sat* [[$iterm getInst] getName]]} { lappend loads $iterm }
        }
        if {$driver eq "" || [llength $loads] == 0} { write_kept "v11: net $name over the slew margin has no driver or no new load" }
        set tap [add_net eco_sat_tap[llength $taps]_net]
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $tap
        }
        set inst [add_cell buf_2 eco_sat_tap[llength $taps] [dict create A $net X $tap] [list [inst_centre $driver]]]
        lassign [centre [dict get $anchors [$inst getName]]] x y
        $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
        $inst setPlacementStatus PLACED
        lappend taps $inst
        record $changes [format "%-22s net %s at %.3f ns, %d new loads behind %s" "tap buffer" $name $slew \
            [llength $loads] [$inst getName]]
    }
    legalize $taps "taps legalized"
    log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/v11_congestion_taps.rpt
    time_changed_nets $block "global route, taps"
    set over [release_nets_over $block]
}
# A release net still over the margin behind its tap buffer carries no
# more new load than the buffer's input beside its driver, and it is only
# recorded; sign-off's electrical group judges its extracted slew. One
# over the limit itself stops the script.
foreach entry $over {
    record $changes [format "%-22s net %s at %.3f ns behind its tap buffer" "over slew margin" {*}$entry]
    if {[lindex $entry 1] > $::env(ECO_SLEW_LIMIT)} {
        write_kept "v11: net [lindex $entry 0] over the slew limit at [lindex $entry 1] ns"
    }
}

# Worst paths through the new gates on global routes
set new_pins {}
foreach inst $new_cells {
    lappend new_pins {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
}
set new_slack [dict create]
foreach {corner delay} {slow max fast min} {
    set path [lindex [find_timing_paths -through $new_pins -path_delay $delay -scenes $corner \
        -group_path_count 1 -endpoint_path_count 1] 0]
    dict set new_slack $delay [get_property $path slack]
    record $changes [format "%-22s %8.3f ns to %s" "new gates $corner $delay" \
        [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
report_checks -through $new_pins -path_delay max -corner slow -fields {slew cap fanout} -digits 3 \
    > $::env(REPORTS_DIR)/v11_new_gates_slow.rpt
report_checks -through $new_pins -path_delay min -corner fast -fields {slew cap fanout} -digits 3 \
    > $::env(REPORTS_DIR)/v11_new_gates_fast.rpt

# A path through the new gates must meet setup with the margin that the
# closure ECO keeps for the step from global route to extraction, and
# hold by at least the floor set from release 1.0's thinnest hold slack.
if {[dict get $new_slack max] < $::env(V11_SETUP_MARGIN) || [dict get $new_slack min] < $::env(V11_HOLD_FLOOR)} {
    write_kept "v11: a path through the new gates misses its margin (setup [dict get $new_slack max] ns, hold [dict get $new_slack min] ns)"
}

# ----------------------------------------------------------------------
# Changes
# ----------------------------------------------------------------------

set cells_after [instance_state $block]
set added 0
set moved 0
set resized 0
dict for {name state} $cells_after {
    if {![dict exists $cells_before $name]} {
        incr added
    } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $state 0]} {
        incr resized
    } elseif {[dict get $cells_before $name] ne $state} {
        incr moved
    }
}
set clock_changed 0
dict for {name master} $clock_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} { incr clock_changed }
}

set rerouted [changed_nets $block]
set unwired 0
set changed_file [open $::env(V11_CHANGED_NETS) w]
foreach name $rerouted {
    puts $changed_file $name
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr unwired
    }
}
close $changed_file

record $changes [format "%-22s %d" "cells added" $added]
record $changes [format "%-22s %d" "cells resized" $resized]
record $changes [format "%-22s %d" "cells moved" $moved]
record $changes [format "%-22s %d" "cells removed" [llength $removed_cells]]
record $changes [format "%-22s %d" "clock cells changed" $clock_changed]
record $changes [format "%-22s %d (%d had wires)" "nets rerouted" [llength $rerouted] $unwired]

if {$moved > 0 || $resized > 0 || $clock_changed > 0} {
    error "v11: release 1.0 cells moved ($moved), resized ($resized) or clock cells changed ($clock_changed)"
}

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

set keep_dir $::env(V11_KEEP_DIR)
file mkdir $keep_dir
log_cmd write_db [file join $keep_dir v11_placed.odb]

proc fail_round { message } {
    log_cmd write_db [file join $::keep_dir v11_failed.odb]
    foreach report [list $::env(REPORTS_DIR)/v11_route_drc.rpt $::env(REPORTS_DIR)/v11_antennas.log] {
        if {[file exists $report]} { file copy -force $report $::keep_dir }
    }
    error $message
}

set fixed_wires 0
foreach name [dict keys $held_nets] {
    incr fixed_wires [rse_fix_wire [$block findNet $name]]
}
record $changes [format "%-22s %d clock nets" "fixed wires" $fixed_wires]

set route_args [list -output_drc $::env(REPORTS_DIR)/v11_route_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/v11_maze.log -verbose 1 -drc_report_iter_step 5]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

# A pin without an access point (DRT-1231) on a net that was not changed
# has its net unwired as well, and routing starts again, once.
proc route_changed_nets { block route_args } {
    if {![catch {log_cmd detailed_route {*}$route_args} message]} { return }
    if {![string match "*DRT-1231*" $message]} { error $message }
    set channel [open $::env(V11_LOG) r]
    set nets [dict create]
    while {[gets $channel line] >= 0} {
        if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} { continue }
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} { error "v11: no instance for pin $pin in DRT-1231" }
        set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
        dict set nets [$net getName] $net
    }
    close $channel
    if {[dict size $nets] == 0} { error "v11: DRT-1231 without a pin in $::env(V11_LOG)" }
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    record $::changes [format "%-22s %d nets unwired after DRT-1231" "routing retried" [dict size $nets]]
    log_cmd detailed_route {*}$route_args
}

set first_args [list -droute_end_iter 20]
foreach {option value} $route_args {
    if {$option ne "-droute_end_iter"} {
        lappend first_args $option $value
    }
}
route_changed_nets $block $first_args
set freed_nets [rse_fixed_nets_in_report $block $::env(REPORTS_DIR)/v11_route_drc.rpt]
if {[route_markers $::env(REPORTS_DIR)/v11_route_drc.rpt] > 0 || [llength $freed_nets] > 0} {
    foreach net $freed_nets {
        rse_unfix_wire $net
        odb::dbWire_destroy [$net getWire]
    }
    record $changes [format "%-22s %d clock nets named by a marker, routed anew" "wires freed" [llength $freed_nets]]
    log_cmd detailed_route {*}$route_args
}

set antenna_rounds 0
while {[check_antennas] > 0 && $antenna_rounds < $::env(ECO_ANTENNA_ROUNDS)} {
    repair_antennas
    log_cmd detailed_route {*}$route_args
    incr antenna_rounds
}
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/v11_antennas.log]
rse_drop_original_wires

set markers [route_markers $::env(REPORTS_DIR)/v11_route_drc.rpt]
record $changes [format "%-22s %d" "router violations" $markers]
record $changes [format "%-22s %d nets after %d repair rounds" "antenna violations" $antenna_nets $antenna_rounds]

if {![design_is_routed]} {
    fail_round "v11: the design has unrouted nets"
}
if {$markers > 0} {
    fail_round "v11: detailed routing left $markers violations"
}
if {$antenna_nets > 0} {
    fail_round "v11: $antenna_nets nets break the antenna rule"
}

# ----------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------

log_cmd write_db [file join $keep_dir v11_routed.odb]
record $changes [format "%-22s %d" "track blockages removed" [rse_remove_track_blockages]]

# Fill is placed anew, as in the closure ECO stage: the placer's grid
# does not see instances made directly in the database, so fill put back
# by name overlapped the new fill in trial v11o (DPL-0033)
log_cmd filler_placement $::env(FILL_CELLS)
check_placement
global_connect

orfs_write_db  $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
close $changes
