# ======================================================================
# eco.tcl  timing and design rule ECO on the routed database
# ======================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [file normalize [info script]]] eco_util.tcl]
source [file join [file dirname [file normalize [info script]]] eco_wires.tcl]

set changes_file $::env(ECO_CHANGES)
set changes [open $changes_file w]

proc record { channel line } {
    puts $channel $line
    flush $channel
    puts $line
}

# ----------------------------------------------------------------------
# Database, constraints and parasitics
# ----------------------------------------------------------------------

log_cmd read_db $::env(ECO_BASE_ODB)
set block [ord::get_db_block]

# The flow's view of the constraints: test_mode and scan_en stay free,
# so that shift paths are repaired together with the functional ones.
set ::clock_tree_built 1
log_cmd read_sdc $::env(RSE_SDC)
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
    source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl

foreach corner $::env(CORNERS) {
    set spef $::env(ECO_SPEF_[string toupper $corner])
    log_cmd read_spef -corner $corner $spef
    record $changes [format "%-22s %s" "parasitics $corner" $spef]
}

# Estimates for changed nets take sign-off's corner scaling as well
foreach corner $::env(CORNERS) {
    set scale [dict get [dict create slow $::env(ECO_SLOW_CAP) typ 1.0 fast $::env(ECO_FAST_CAP)] $corner]
    set scene [sta::find_scene $corner]
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getRoutingLevel] == 0} { continue }
        est::set_layer_rc_cmd $layer $scene [est::layer_resistance $layer $scene] \
            [expr {[est::layer_capacitance $layer $scene] * $scale}]
    }
    record $changes [format "%-22s layer capacitance x%s" "estimates $corner" $scale]
}

# ----------------------------------------------------------------------
# Figures before the ECO
# ----------------------------------------------------------------------

set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin  $::env(ECO_HOLD_MARGIN)

# Figures of the flow's view, with test_mode and scan_en free
set needed 0
foreach corner $::env(CORNERS) {
    set setup [worst_slack $corner max]
    set hold  [worst_slack $corner min]
    lassign [rule_figures $corner $::env(REPORTS_DIR)/eco_rules_$corner.rpt] slew_pins - cap_pins - fanout_pins -
    record $changes [format "%-22s setup %8.3f ns  hold %8.3f ns  slew %d  capacitance %d  fanout %d" \
        "flow view $corner" $setup $hold $slew_pins $cap_pins $fanout_pins]
    if {$setup < $setup_margin || $hold < $hold_margin || $slew_pins + $cap_pins + $fanout_pins > 0} {
        set needed 1
    }
}
record $changes [format "%-22s setup %.3f ns  hold %.3f ns" "margins" $setup_margin $hold_margin]

if {!$needed} {
    record $changes "status                 copy"
    record $changes "No endpoint misses its margin and no design rule is broken, so the base database is copied unchanged."
    close $changes
    exit 0
}

# ----------------------------------------------------------------------
# Snapshot of cells and nets
# ----------------------------------------------------------------------

set filler_masters $::env(FILL_CELLS)

proc is_filler { master } {
    expr {[lsearch -exact $::filler_masters [$master getName]] >= 0}
}

proc instance_state { block } {
    set state [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[is_filler $master]} { continue }
        dict set state [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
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

log_cmd remove_fillers
set cells_before [instance_state $block]
set pins_before  [net_pins $block]

# ----------------------------------------------------------------------
# Clock tree held
# ----------------------------------------------------------------------

# Clock nets and the tree's buffers are marked dont_touch, so that
# repair neither buffers, resizes nor removes them. A clock gate stays
# free because its enable is a data pin that repair must be able to
# buffer (RSZ-3006 otherwise); it is checked after repair instead.
proc only_clock_inputs { inst } {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set net [$iterm getNet]
        if {$net ne "NULL" && ![dict exists $::held_nets [$net getName]]} { return 0 }
    }
    return 1
}

# The timer's clock network and the nets the tree builder marked
set held_nets [dict create]
foreach net [sta::find_all_clk_nets] {
    dict set held_nets [$net getName] 1
}
set timer_nets [dict size $held_nets]
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} { dict set held_nets [$net getName] 1 }
}

set clock_nets 0
set clock_cells [dict create]
set held_objects {}
foreach name [dict keys $held_nets] {
    set net [$block findNet $name]
    incr clock_nets
    if {![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held_objects $net
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            dict set clock_cells [$inst getName] [[$inst getMaster] getName]
        }
    }
}
set clock_gates 0
foreach name [dict keys $clock_cells] {
    set inst [$block findInst $name]
    if {[only_clock_inputs $inst]} {
        if {![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held_objects $inst
        }
    } else {
        incr clock_gates
    }
}
if {$clock_nets == 0} {
    error "eco: no clock net found to hold"
}
record $changes [format "%-22s %d nets (%d from the timer), %d driving cells, %d of them gates" \
    "clock held" $clock_nets $timer_nets [dict size $clock_cells] $clock_gates]

# Every cell on a held clock net stays where it is until the end, so
# that no clock pin moves under the fixed clock wires (below). They
# cannot be dont_touch, since buffering a net with such a load stops
# with RSZ-3006, so a flip-flop that repair resizes takes its master back
# before each legalization.
set locked_sinks [dict create]
foreach name [dict keys $held_nets] {
    foreach iterm [[$block findNet $name] getITerms] {
        set inst [$iterm getInst]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            dict set locked_sinks [$inst getName] [list $inst [$inst getMaster]]
        }
    }
}
record $changes [format "%-22s %d cells on clock nets locked in place" "clock sinks" [dict size $locked_sinks]]

set clock_segments [rse_clock_metal2_segments $block [dict keys $held_nets]]
record $changes [format "%-22s %d vertical tracks, %d horizontal segments" "clock Metal2 wires" \
    [dict size [lindex $clock_segments 0]] [llength [lindex $clock_segments 1]]]

proc restore_clock_sinks {} {
    set restored 0
    dict for {name entry} $::locked_sinks {
        lassign $entry inst master
        if {[$inst getMaster] ne $master} {
            $inst swapMaster $master
            incr restored
        }
    }
    return $restored
}

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

# Nets whose pins changed, or one of whose cells was added, resized or
# moved since the snapshot, without the held clock nets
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

# A new cell that repair placed inside a lane fence joins that lane's
# group when it connects to the lane's cells, so that the legalizer
# keeps it inside the exclusive fence next to its driver and loads.
proc join_lane_groups { block } {
    set joined 0
    foreach inst [$block getInsts] {
        if {[dict exists $::cells_before [$inst getName]] || [$inst getGroup] ne "NULL"} { continue }
        lassign [$inst getLocation] x y
        foreach group [$block getGroups] {
            set region [$group getRegion]
            if {$region eq "NULL"} { continue }
            set box [lindex [$region getBoundaries] 0]
            if {$x < [$box xMin] || $x >= [$box xMax] || $y < [$box yMin] || $y >= [$box yMax]} { continue }
            set neighbours 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] > 64} { continue }
                foreach other [$net getITerms] {
                    if {[[$other getInst] getGroup] eq $group} { incr neighbours }
                }
            }
            if {$neighbours > 0} {
                $group addInst $inst
                incr joined
            }
            break
        }
    }
    return $joined
}

# Legalization moves only what repair added or resized, and the
# unchanged cells in a small window around each of them. With every
# unchanged cell locked, upsized gates in the full columns along the
# lane fences were pushed up to 233 um away. A resized cell that still
# moves further than the limit takes back its master and place, and is
# held for the rest of the round.
set window_um   8.0
set limit_um    $::env(ECO_MAX_DISPLACEMENT)
set held_cells  {}

proc legalize_changed_cells { block } {
    record $::changes [format "%-22s %d" "clock sinks restored" [restore_clock_sinks]]
    set dbu [$block getDbUnitsPerMicron]
    set window [expr {round($::window_um * $dbu)}]
    record $::changes [format "%-22s %d" "joined lane groups" [join_lane_groups $block]]

    # Rows of changed cells
    set changed [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $::cells_before $name]
            && [lindex [dict get $::cells_before $name] 0] eq [[$inst getMaster] getName]} { continue }
        lassign [$inst getLocation] x y
        dict lappend changed $y $x
    }

    set locked {}
    set freed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $::cells_before $name]} { continue }
        if {[$inst getPlacementStatus] ne "PLACED"} { continue }
        if {[lindex [dict get $::cells_before $name] 0] ne [[$inst getMaster] getName]} { continue }
        lassign [$inst getLocation] x y
        set height [[$inst getMaster] getHeight]
        set near 0
        for {set row [expr {$y - $window / $height * $height}]} {$row <= $y + $window && !$near} {incr row $height} {
            if {![dict exists $changed $row]} { continue }
            foreach cx [dict get $changed $row] {
                if {abs($cx - $x) <= $window} { set near 1; break }
            }
        }
        if {$near} { incr freed; continue }
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    log_cmd detailed_placement

    # Resized cells pushed too far go back
    set undone 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $::cells_before $name]} { continue }
        lassign [dict get $::cells_before $name] master x y orient
        if {$master eq [[$inst getMaster] getName]} { continue }
        lassign [$inst getLocation] new_x new_y
        if {abs($new_x - $x) + abs($new_y - $y) <= $::limit_um * $dbu} { continue }
        $inst swapMaster [[ord::get_db] findMaster $master]
        $inst setLocation $x $y
        $inst setDoNotTouch 1
        lappend ::held_cells $inst
        incr undone
    }
    if {$undone > 0} {
        log_cmd detailed_placement
    }
    set cleared [rse_clear_clock_tracks $block]
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    record $::changes [format "%-22s %d cells free around changed ones, %d resizes undone, %d moved off clock tracks" \
        "legalized" $freed $undone $cleared]
}

# Global-route parasitics for the changed nets, extraction for the rest.
# The estimate replaces every net's parasitics and read_spef clears them
# all again, so the estimate goes through a SPEF of its own and its
# sections for the changed nets replace theirs in sign-off's SPEF. A
# changed net without a global route keeps its extracted section.
proc time_changed_nets { block label } {
    set changed [dict create]
    foreach name [changed_nets $block] {
        dict set changed [string map {\\ ""} $name] 1
    }
    set estimate [file join $::env(OBJECTS_DIR) eco_estimate.spef]
    log_cmd estimate_parasitics -global_routing -spef_file $estimate
    foreach corner $::env(CORNERS) {
        set sections [file rootname $estimate]_$corner.spef
        set spef [file join $::env(OBJECTS_DIR) eco_$corner.spef]
        set estimated [spef_with_sections $::env(ECO_SPEF_[string toupper $corner]) $sections $spef $changed]
        log_cmd read_spef -corner $corner $spef
        file delete $sections $spef
    }
    record $::changes [format "%-22s %d changed nets from global route, %d from the SPEF" \
        "parasitics" $estimated [expr {[dict size $changed] - $estimated}]]
    set worst 1e30
    foreach corner $::env(CORNERS) {
        set setup [worst_slack $corner max]
        set hold  [worst_slack $corner min]
        record $::changes [format "%-22s setup %8.3f ns  hold %8.3f ns" "$label $corner" $setup $hold]
        set worst [expr {min($worst, $setup, $hold)}]
    }
    return $worst
}

log_cmd global_route -start_incremental

if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
}

# Pins over the slew or capacitance limit on the extraction at the slow
# corner have their driver sized up by one step within its footprint,
# or, where the library has no stronger size, a buf_4 inserted beside
# it, since the repair below works on Steiner estimates, which did not
# show the 13 slew misses of run full4. Held clock cells are left alone.
proc size_up_rule_drivers { report } {
    report_check_types -scenes slow -violators -digits 3 -max_slew -max_capacitance > $report
    set drivers [dict create]
    set channel [open $report r]
    while {[gets $channel line] >= 0} {
        if {![string match "*(VIOLATED)" $line]} { continue }
        set name [lindex [regexp -all -inline {\S+} $line] 0]
        set pin [get_pins -quiet $name]
        set net [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -of_objects $pin]}]
        if {$net eq ""} { continue }
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            set cell [get_cells -of_objects $driver]
            dict set drivers [get_full_name $cell] [list $cell $net]
        }
    }
    close $channel
    set sized 0
    set buffered 0
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    dict for {name entry} $drivers {
        lassign $entry cell net
        set inst [sta::sta_to_db_inst $cell]
        if {[$inst isDoNotTouch] || [$inst getPlacementStatus] eq "LOCKED"} { continue }
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*_)(\d+)$} $master -> stem drive]} { continue }
        set stronger ""
        foreach size [list [expr {$drive * 2}] [expr {$drive * 4}]] {
            if {[get_lib_cells -quiet */${stem}$size] ne ""} {
                set stronger [lindex [get_lib_cells */${stem}$size] 0]
                break
            }
        }
        if {$stronger ne ""} {
            replace_cell $cell $stronger
            incr sized
        } else {
            lassign [$inst getLocation] x y
            insert_buffer -buffer_cell [lindex [get_lib_cells */sg13g2_buf_4] 0] -net $net \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name eco_rule_buffer_$buffered
            incr buffered
        }
    }
    return [list [dict size $drivers] $sized $buffered]
}

lassign [size_up_rule_drivers $::env(REPORTS_DIR)/eco_rules_extracted.rpt] found sized buffered
record $changes [format "%-22s %d drivers of pins over a limit on the extraction, %d sized up, %d buffered" \
    "extracted rules" $found $sized $buffered]

# Design rules on Steiner trees. Buffering on global-route trees stops
# with RSZ-0074 on this database, whose guides no longer match every
# net. The estimate is kept only for the nets repair changes, since a
# source set without estimate_parasitics leaves the SPEF in place.
est::set_parasitics_src placement
repair_design_helper

legalize_changed_cells $block
log_cmd global_route -end_incremental
time_changed_nets $block "design rules"

# Changed nets whose slew on their global route lies within the margin of
# the limit get their driver sized up one step within its footprint, or
# a buf_4 beside a driver of the one size. The design repair above works
# at the limit itself on Steiner estimates: on run full5's copy it left a
# buf_1 (fanout64333) driving nine loads, which read 1.022 to 1.026 ns at
# the slow corner once routed and extracted, where the global route had
# shown no pin over the limit. The margin is the one that the repair
# after global routing uses in the flow (ECO_SLEW_MARGIN).
set slew_limit [expr {$::env(ECO_SLEW_LIMIT) * (1.0 - $::env(ECO_SLEW_MARGIN) / 100.0)}]
set slew_buffers 0

proc size_up_slow_changed { block } {
    set drivers [dict create]
    foreach name [changed_nets $block] {
        set net [get_nets -quiet $name]
        if {$net eq ""} { continue }
        set worst 0.0
        foreach pin [get_pins -quiet -of_objects $net] {
            set slew [get_property $pin slew_max]
            if {$slew > $worst} { set worst $slew }
        }
        if {$worst <= $::slew_limit} { continue }
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            dict set drivers [get_full_name [get_cells -of_objects $driver]] [list [get_cells -of_objects $driver] $net]
        }
    }
    set sized 0
    set buffered 0
    set dbu [$block getDbUnitsPerMicron]
    dict for {name entry} $drivers {
        lassign $entry cell net
        set inst [sta::sta_to_db_inst $cell]
        if {[$inst isDoNotTouch] || [$inst getPlacementStatus] eq "LOCKED"} { continue }
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*_)(\d+)$} $master -> stem drive]} { continue }
        set stronger ""
        foreach size [list [expr {$drive * 2}] [expr {$drive * 4}]] {
            if {[get_lib_cells -quiet */${stem}$size] ne ""} {
                set stronger [lindex [get_lib_cells */${stem}$size] 0]
                break
            }
        }
        if {$stronger ne ""} {
            replace_cell $cell $stronger
            incr sized
        } else {
            lassign [$inst getLocation] x y
            insert_buffer -buffer_cell [lindex [get_lib_cells */sg13g2_buf_4] 0] -net $net \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name eco_slew_buffer_$::slew_buffers
            incr ::slew_buffers
            incr buffered
        }
    }
    return [list [dict size $drivers] $sized $buffered]
}

# Setup and hold on global routes. Each net that the resizer changes is
# routed again by the incremental global router and timed from that
# route. Buffer removal merges two nets' routes and stops with GRT-0703,
# and rebuffering builds trees from the stale guides, so both are left
# out and setup is mended by sizing, pin swaps, cloning and load splits.
# Legalization still moves new cells, so each pass ends with a fresh
# global route and timing of every changed net, and a further pass
# follows while a slack stays below zero.
set pass 1
while {1} {
    log_cmd global_route -start_incremental

    log_cmd repair_timing -setup -setup_margin $setup_margin \
        -skip_buffer_removal -skip_buffering \
        -repair_tns $::env(TNS_END_PERCENT) -match_cell_footprint -verbose

    log_cmd repair_timing -hold -hold_margin $hold_margin \
        -setup_margin $setup_margin -match_cell_footprint -verbose

    lassign [size_up_slow_changed $block] found sized buffered
    record $changes [format "%-22s %d drivers of changed nets over %.3f ns, %d sized up, %d buffered" \
        "slew $pass" $found $slew_limit $sized $buffered]

    foreach corner $::env(CORNERS) {
        record $changes [format "%-22s setup %8.3f ns  hold %8.3f ns" \
            "repair $pass $corner" [worst_slack $corner max] [worst_slack $corner min]]
    }

    legalize_changed_cells $block
    log_cmd global_route -end_incremental \
        -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
    set worst [time_changed_nets $block "global route $pass"]
    if {$worst >= 0.0 || $pass >= $::env(ECO_REPAIR_PASSES)} { break }
    incr pass
}

foreach corner $::env(CORNERS) {
    lassign [rule_figures $corner $::env(REPORTS_DIR)/eco_rules_global_route_$corner.rpt] slew_pins - cap_pins - fanout_pins -
    record $changes [format "%-22s slew %d  capacitance %d  fanout %d" \
        "global route $corner" $slew_pins $cap_pins $fanout_pins]
}

# Holds end with the repair. Antenna repair stopped with ODB-0373 when
# it had to put a diode on a clock net that was still dont_touch.
foreach object [concat $held_objects $held_cells] {
    $object setDoNotTouch 0
}

# ----------------------------------------------------------------------
# Changes
# ----------------------------------------------------------------------

set cells_after [instance_state $block]

set inserted 0
set resized  0
set moved    0
set removed  0
dict for {name state} $cells_after {
    if {![dict exists $cells_before $name]} {
        incr inserted
    } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $state 0]} {
        incr resized
    } elseif {[dict get $cells_before $name] ne $state} {
        incr moved
    }
}
dict for {name state} $cells_before {
    if {![dict exists $cells_after $name]} { incr removed }
}

set clock_changed 0
dict for {name master} $clock_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} { incr clock_changed }
}

# Changed nets lose any wires that the incremental global router left
set rerouted [changed_nets $block]
set unwired 0
set changed_file [open $::env(ECO_CHANGED_NETS) w]
foreach name $rerouted {
    puts $changed_file $name
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr unwired
    }
}
close $changed_file

record $changes "status                 changed"
record $changes [format "%-22s %d" "cells inserted" $inserted]
record $changes [format "%-22s %d" "cells resized" $resized]
record $changes [format "%-22s %d" "cells moved" $moved]
record $changes [format "%-22s %d" "cells removed" $removed]
record $changes [format "%-22s %d" "clock cells changed" $clock_changed]
record $changes [format "%-22s %d (%d had wires)" "nets rerouted" [llength $rerouted] $unwired]

if {$clock_changed > 0} {
    error "eco: $clock_changed clock tree cells were changed"
}

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

# The repaired, unrouted database is kept under the build folder, so that
# routing can be taken up again from it, and a round that fails keeps its
# routed database and the router's marker report beside it.
set keep_dir $::env(ECO_KEEP_DIR)
file mkdir $keep_dir
log_cmd write_db [file join $keep_dir eco_repaired.odb]

proc fail_round { message } {
    log_cmd write_db [file join $::keep_dir eco_failed.odb]
    foreach report [list $::env(REPORTS_DIR)/eco_route_drc.rpt $::env(REPORTS_DIR)/eco_antennas.log] {
        if {[file exists $report]} { file copy -force $report $::keep_dir }
    }
    error $message
}

# Held clock wires are fixed, so that detailed routing routes around
# them instead of rerouting the spines and trees.
set fixed_wires 0
foreach name [dict keys $held_nets] {
    incr fixed_wires [rse_fix_wire [$block findNet $name]]
}
record $changes [format "%-22s %d clock nets" "fixed wires" $fixed_wires]

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/eco_maze.log -verbose 1 -drc_report_iter_step 5]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

# Detailed routing on the routed block can stop with DRT-1231, a pin
# without an access point, on a net that was not changed. The nets of
# the pins named in the log lose their wires too, and routing starts
# again, once.
proc route_changed_nets { block route_args } {
    if {![catch {log_cmd detailed_route {*}$route_args} message]} { return }
    if {![string match "*DRT-1231*" $message]} { error $message }
    set channel [open $::env(ECO_LOG) r]
    set nets [dict create]
    while {[gets $channel line] >= 0} {
        if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} { continue }
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} { error "eco: no instance for pin $pin in DRT-1231" }
        set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
        dict set nets [$net getName] $net
    }
    close $channel
    if {[dict size $nets] == 0} { error "eco: DRT-1231 without a pin in $::env(ECO_LOG)" }
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    record $::changes [format "%-22s %d nets unwired after DRT-1231" "routing retried" [dict size $nets]]
    log_cmd detailed_route {*}$route_args
}

# The first routing stops after 20 iterations. Markers on a fixed clock
# net mean that a changed net cannot reach its pin past the clock wire.
# On run full5's copy one Metal2 short stayed for 20 iterations, and for
# 64 more with the clock net's old wire back, so such a clock net (a
# leaf net of a local tree there) loses its wire and is routed anew.
set first_args [list -droute_end_iter 20]
foreach {option value} $route_args {
    if {$option ne "-droute_end_iter"} {
        lappend first_args $option $value
    }
}
route_changed_nets $block $first_args
set freed_nets [rse_fixed_nets_in_report $block $::env(REPORTS_DIR)/eco_route_drc.rpt]
if {[route_markers $::env(REPORTS_DIR)/eco_route_drc.rpt] > 0 || [llength $freed_nets] > 0} {
    foreach net $freed_nets {
        rse_unfix_wire $net
        odb::dbWire_destroy [$net getWire]
    }
    record $changes [format "%-22s %d clock nets named by a marker, routed anew" "wires freed" [llength $freed_nets]]
    log_cmd detailed_route {*}$route_args
}

# Rerouted nets can break the antenna rule again, so repair and route
# once more for each round that finds a violation.
set antenna_rounds 0
while {[check_antennas] > 0 && $antenna_rounds < $::env(ECO_ANTENNA_ROUNDS)} {
    repair_antennas
    log_cmd detailed_route {*}$route_args
    incr antenna_rounds
}
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]
rse_drop_original_wires

set markers [route_markers $::env(REPORTS_DIR)/eco_route_drc.rpt]

record $changes [format "%-22s %d" "router violations" $markers]
record $changes [format "%-22s %d nets after %d repair rounds" "antenna violations" $antenna_nets $antenna_rounds]

if {![design_is_routed]} {
    fail_round "eco: the design has unrouted nets"
}
if {$markers > 0} {
    fail_round "eco: detailed routing left $markers violations"
}
if {$antenna_nets > 0} {
    fail_round "eco: $antenna_nets nets break the antenna rule"
}

# ----------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------

dict for {name entry} $locked_sinks {
    [lindex $entry 0] setPlacementStatus PLACED
}
record $changes [format "%-22s %d" "track blockages removed" [rse_remove_track_blockages]]

log_cmd filler_placement $::env(FILL_CELLS)
check_placement
global_connect

orfs_write_db  $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
close $changes
