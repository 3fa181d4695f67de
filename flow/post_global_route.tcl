# ======================================================================
# post_global_route.tcl  further repair, lane and SRAM figures
# ======================================================================

# ----------------------------------------------------------------------
# Further repair passes
# ----------------------------------------------------------------------

# The stock step repairs once, then legalizes and reroutes the cells it
# changed. In run full4 that took the worst setup slack from -0.038 ns at
# the end of the repair to -0.36 ns on the new routes. Up to two further
# passes repair on the rerouted nets while a setup or hold slack is
# negative, each closed by legalization and an incremental route.
for {set pass 1} {$pass <= 2} {incr pass} {
    log_cmd estimate_parasitics -global_routing
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
    puts [format "post_global_route: before pass %d setup %.3f ns, hold %.3f ns" $pass $setup $hold]
    if {$setup >= 0 && $hold >= 0} {
        break
    }
    log_cmd global_route -start_incremental
    repair_timing_helper
    log_cmd detailed_placement
    log_cmd global_route -end_incremental \
        -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_pass_$pass.rpt
}
log_cmd estimate_parasitics -global_routing
puts [format "post_global_route: after the passes setup %.3f ns, hold %.3f ns" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
write_guides $::env(RESULTS_DIR)/route.guide

# ----------------------------------------------------------------------
# Lane and SRAM figures
# ----------------------------------------------------------------------

# Written with the global route's parasitics still loaded, so that a
# floorplan can be judged here before detailed routing.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set out   [open $::env(REPORTS_DIR)/5_global_route_rse.rpt w]

proc rse_total_cap {net_name} {
    sta::redirect_string_begin
    report_net -digits 4 $net_name
    set text [sta::redirect_string_end]
    if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
        error "post_global_route: no capacitance for $net_name"
    }
    return [expr {1000.0 * ($high eq "" ? $low : $high)}]
}

# ----------------------------------------------------------------------
# Read select of each lane
# ----------------------------------------------------------------------

puts $out "Worst setup path from each lane's read pointer (u_laneN.read_binary), slow corner"
foreach lane {0 1 2 3} {
    set starts [get_pins -quiet u_lane${lane}.read_binary*/CLK]
    if {[llength $starts] == 0} {
        error "post_global_route: no read pointer registers in u_lane$lane"
    }
    set path [lindex [find_timing_paths -from $starts -path_delay max -group_path_count 1] 0]
    puts $out [format "  lane %d  slack %7.3f ns  to %s" $lane [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
}
sta::redirect_string_begin
report_checks -from [get_pins u_lane0.read_binary*/CLK] -path_delay max -fields {fanout cap slew} -digits 3
puts $out [sta::redirect_string_end]

# ----------------------------------------------------------------------
# SRAM read data
# ----------------------------------------------------------------------

set over 0
set worst 0.0
set worst_pin ""
set pins 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![string match *DOUT* [[$iterm getMTerm] getName]]} continue
        set cap [rse_total_cap [$net getName]]
        incr pins
        if {$cap > 64.0} { incr over }
        if {$cap > $worst} {
            set worst $cap
            set worst_pin "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
puts $out [format "SRAM read-data pins: %d connected, %d over 64 fF, worst %.1f fF at %s" $pins $over $worst $worst_pin]

# ----------------------------------------------------------------------
# Lane groups
# ----------------------------------------------------------------------

foreach group [$block getGroups] {
    set box [lindex [[$group getRegion] getBoundaries] 0]
    set outside 0
    foreach inst [$group getInsts] {
        set bbox [$inst getBBox]
        if {[$bbox xMin] < [$box xMin] || [$bbox xMax] > [$box xMax] || [$bbox yMin] < [$box yMin] || [$bbox yMax] > [$box yMax]} {
            incr outside
        }
    }
    puts $out [format "%s: %d cells, %d outside the fence x %.1f..%.1f y %.1f..%.1f um" [$group getName] \
        [llength [$group getInsts]] $outside [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# ----------------------------------------------------------------------
# Electrical and timing summary
# ----------------------------------------------------------------------

puts $out "Slew and capacitance violations: [sta::max_slew_violation_count] / [sta::max_capacitance_violation_count]"
foreach clock {core_clk cfg_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3} {
    set path [lindex [find_timing_paths -path_group $clock -path_delay max -group_path_count 1] 0]
    if {$path ne ""} {
        puts $out [format "setup %-8s worst slack %7.3f ns" $clock [get_property $path slack]]
    }
}

# ----------------------------------------------------------------------
# Clock arrival at the registers
# ----------------------------------------------------------------------

# Latest and earliest rise at the register clock pins of each clock, the
# largest over the loaded corners, with no derate: an estimate of the
# insertion and skew that the clock report reads after extraction.
foreach clock {core_clk cfg_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3} {
    set latest 0.0
    set earliest 1e9
    set count 0
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered] {
        if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
        set arrival [get_property $pin arrival_max_rise]
        set latest   [expr {max($latest, $arrival)}]
        set earliest [expr {min($earliest, $arrival)}]
        incr count
    }
    puts $out [format "clock %-8s %6d registers, insertion %.3f ns, skew %.3f ns" $clock $count $latest [expr {$latest - $earliest}]]
}
close $out
puts "post_global_route: figures in $::env(REPORTS_DIR)/5_global_route_rse.rpt"
