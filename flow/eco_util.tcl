# ======================================================================
# eco_util.tcl  slack and design rule figures by corner
# ======================================================================

proc worst_slack { corner delay } {
    set worst 1e30
    foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$slack < $worst} { set worst $slack }
    }
    return $worst
}

proc slack_figures { corner delay } {
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -path_delay $delay -scenes $corner -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
        set total [expr {$total + [get_property $path slack]}]
        incr failing
    }
    return [list [worst_slack $corner $delay] $total $failing]
}

# Violators of each rule are counted once a pin, with the worst slack.
# The report is parsed because the timer's own violation counters crash
# on this database (STA CheckFanouts, signal 11).
proc rule_figures { corner report } {
    report_check_types -scenes $corner -violators -digits 3 \
        -max_slew -max_capacitance -max_fanout > $report
    set figures [dict create slew {} capacitance {} fanout {}]
    set rule ""
    set channel [open $report r]
    while {[gets $channel line] >= 0} {
        switch -glob -- [string trim $line] {
            "max slew*"        { set rule slew }
            "max capacitance*" { set rule capacitance }
            "max fanout*"      { set rule fanout }
            "*(VIOLATED)" {
                if {$rule eq ""} { error "eco: violator outside a rule section in $report" }
                set fields [regexp -all -inline {\S+} $line]
                dict set figures $rule [lindex $fields 0] [lindex $fields end-1]
            }
        }
    }
    close $channel
    set result {}
    foreach rule {slew capacitance fanout} {
        set pins [dict get $figures $rule]
        set worst 0.0
        foreach slack [dict values $pins] {
            if {$slack < $worst} { set worst $slack }
        }
        lappend result [dict size $pins] $worst
    }
    return $result
}

# Markers that detailed routing left, from its -output_drc report. The
# router writes the file even when it is clean, so a missing one fails.
proc route_markers { report } {
    if {![file exists $report]} {
        error "eco: no router report $report"
    }
    set count 0
    set channel [open $report r]
    while {[gets $channel line] >= 0} {
        if {[string match "violation type:*" [string trim $line]]} { incr count }
    }
    close $channel
    return $count
}
