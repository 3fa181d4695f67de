# ======================================================================
# eco.tcl  timing and design rule ECO on the routed database
# ======================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [file normalize [info script]]] eco_util.tcl]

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

# No parasitics source is set, so the resizer times the nets that it
# changes with wire load models (EST-0027). With the source set to
# placement, repair_timing stopped with GRT-0703 on this database.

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
foreach name [dict keys $held_nets] {
    set net [$block findNet $name]
    incr clock_nets
    $net setDoNotTouch 1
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
        $inst setDoNotTouch 1
    } else {
        incr clock_gates
    }
}
if {$clock_nets == 0} {
    error "eco: no clock net found to hold"
}
record $changes [format "%-22s %d nets (%d from the timer), %d driving cells, %d of them gates" \
    "clock held" $clock_nets $timer_nets [dict size $clock_cells] $clock_gates]

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

log_cmd global_route -start_incremental

if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
}

repair_design_helper

log_cmd repair_timing -setup -setup_margin $setup_margin \
    -repair_tns $::env(TNS_END_PERCENT) -match_cell_footprint -verbose

log_cmd repair_timing -hold -hold_margin $hold_margin \
    -setup_margin $setup_margin -match_cell_footprint -verbose

# ----------------------------------------------------------------------
# Legalization of new and resized cells
# ----------------------------------------------------------------------

# Cells that kept their master and place are locked, so that the placer
# moves only what the repair added or resized.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} { continue }
    if {[$inst getPlacementStatus] ne "PLACED"} { continue }
    set before [dict get $cells_before $name]
    if {[lindex $before 0] ne [[$inst getMaster] getName]} { continue }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}

log_cmd detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------
# Changes
# ----------------------------------------------------------------------

set cells_after [instance_state $block]
set pins_after  [net_pins $block]

set inserted 0
set resized  0
set moved    0
set removed  0
set changed_cells [dict create]
dict for {name state} $cells_after {
    if {![dict exists $cells_before $name]} {
        incr inserted
        dict set changed_cells $name 1
        continue
    }
    set before [dict get $cells_before $name]
    if {[lindex $before 0] ne [lindex $state 0]} {
        incr resized
        dict set changed_cells $name 1
    } elseif {$before ne $state} {
        incr moved
        dict set changed_cells $name 1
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

# A net is rerouted when its pins changed, or when one of its cells was
# added, resized or moved.
set rerouted 0
set unwired 0
dict for {name terms} $pins_after {
    set touched 0
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $terms} {
        set touched 1
    } else {
        foreach term $terms {
            if {[dict exists $changed_cells [lindex [split $term /] 0]]} {
                set touched 1
                break
            }
        }
    }
    if {!$touched} { continue }
    if {[dict exists $held_nets $name]} { continue }
    set net [$block findNet $name]
    incr rerouted
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr unwired
    }
}

record $changes "status                 changed"
record $changes [format "%-22s %d" "cells inserted" $inserted]
record $changes [format "%-22s %d" "cells resized" $resized]
record $changes [format "%-22s %d" "cells moved" $moved]
record $changes [format "%-22s %d" "cells removed" $removed]
record $changes [format "%-22s %d" "clock cells changed" $clock_changed]
record $changes [format "%-22s %d (%d had wires)" "nets rerouted" $rerouted $unwired]

if {$clock_changed > 0} {
    error "eco: $clock_changed clock tree cells were changed"
}

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

log_cmd global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/eco_maze.log -verbose 1 -drc_report_iter_step 5]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

log_cmd detailed_route {*}$route_args

# Rerouted nets can break the antenna rule again, so repair and route
# once more for each round that finds a violation.
set antenna_rounds 0
while {[check_antennas] > 0 && $antenna_rounds < $::env(ECO_ANTENNA_ROUNDS)} {
    repair_antennas
    log_cmd detailed_route {*}$route_args
    incr antenna_rounds
}
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]

set markers [route_markers $::env(REPORTS_DIR)/eco_route_drc.rpt]

record $changes [format "%-22s %d" "router violations" $markers]
record $changes [format "%-22s %d nets after %d repair rounds" "antenna violations" $antenna_nets $antenna_rounds]

if {![design_is_routed]} {
    error "eco: the design has unrouted nets"
}
if {$markers > 0} {
    error "eco: detailed routing left $markers violations"
}
if {$antenna_nets > 0} {
    error "eco: $antenna_nets nets break the antenna rule"
}

# ----------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------

log_cmd filler_placement $::env(FILL_CELLS)
check_placement
global_connect

orfs_write_db  $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
close $changes
