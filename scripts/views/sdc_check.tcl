# ======================================================================
# sdc_check.tcl  timing of one mode from one SDC
# ======================================================================

# Run once on the mode's own SDC, as sign-off reads it, and once on the
# hand-off SDC. The two summaries must be equal.
source [file dirname [info script]]/corners.tcl

set mode $::env(VIEWS_MODE)
set kind $::env(VIEWS_SDC_KIND)

if {$kind eq "mode"} {
    read_corner_spefs
    set ::clock_tree_built 1
    set ::SIGNOFF_MODE $mode
    source $::env(VIEWS_SDC)

    # The SDC sets loads after the SPEF, so it is read again
    read_corner_spefs
} else {
    read_sdc $::env(VIEWS_OUT)/rse_$mode.sdc
    read_corner_spefs
}

sta::redirect_string_begin
check_setup -verbose
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
report_tns -digits 4
report_check_types -max_slew -max_capacitance -max_fanout -violators
set summary [sta::redirect_string_end]

set target [open $::env(VIEWS_OUT)/sdc_${mode}_$kind.txt w]
puts -nonewline $target $summary
close $target
puts $summary
puts "VIEWS DONE  $mode from the $kind SDC"
