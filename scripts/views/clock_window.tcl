# ======================================================================
# clock_window.tcl  cfg_clk phase window against core_clk
# ======================================================================

source [file dirname [info script]]/corners.tcl

read_sdc $::env(VIEWS_OUT)/rse_func.sdc
read_corner_spefs

proc worst_slack {from to side corner} {
    set worst ""
    foreach end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side \
                     -corner $corner -group_path_count 1 -endpoint_path_count 1] {
        set slack [sta::time_sta_ui [$end slack]]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

# A late cfg_clk edge at its pin takes hold slack from core_clk to
# cfg_clk and setup slack from cfg_clk to core_clk, an early one the
# other two.
set report [open $::env(VIEWS_OUT)/clock_window.txt w]
puts $report [format "%-6s %-22s %-22s %-22s %-22s %-10s %-10s" corner \
    "core to cfg setup (ns)" "core to cfg hold (ns)" "cfg to core setup (ns)" "cfg to core hold (ns)" \
    "late (ns)" "early (ns)"]
foreach corner $corners {
    set core_cfg_setup [worst_slack core_clk cfg_clk max $corner]
    set core_cfg_hold  [worst_slack core_clk cfg_clk min $corner]
    set cfg_core_setup [worst_slack cfg_clk core_clk max $corner]
    set cfg_core_hold  [worst_slack cfg_clk core_clk min $corner]
    foreach value [list $core_cfg_setup $core_cfg_hold $cfg_core_setup $cfg_core_hold] {
        if {$value eq ""} {
            puts "VIEWS FAIL  $corner: no path between core_clk and cfg_clk"
            exit 1
        }
    }
    set late  [expr {min($core_cfg_hold, $cfg_core_setup)}]
    set early [expr {min($core_cfg_setup, $cfg_core_hold)}]
    puts $report [format "%-6s %-22.3f %-22.3f %-22.3f %-22.3f %-10.3f %-10.3f" $corner \
        $core_cfg_setup $core_cfg_hold $cfg_core_setup $cfg_core_hold $late $early]
}
close $report
puts "VIEWS DONE  clock window"
