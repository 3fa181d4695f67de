# ======================================================================
# sdc.tcl  constraints of one mode for the chip
# ======================================================================

source [file dirname [info script]]/corners.tcl
read_corner_spefs

# The mode's SDC is read as sign-off reads it, with the tree built and
# the mode's case analysis in force. write_sdc then gives plain commands,
# with each port budget against the register clock pin that the mean
# arrival picked.
set mode $::env(VIEWS_MODE)
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
source $::env(VIEWS_SDC)

set sdc_file $::env(VIEWS_OUT)/rse_$mode.sdc
write_sdc -no_timestamp $sdc_file

# ----------------------------------------------------------------------
# Model and port constraints
# ----------------------------------------------------------------------

set source [open $sdc_file]
set commands [split [string map [list "\\\n" ""] [read $source]] "\n"]
close $source

proc write_without {commands path patterns} {
    set target [open $path w]
    set dropped 0
    foreach command $commands {
        set keep 1
        foreach pattern $patterns {
            if {[string match $pattern $command]} { set keep 0 }
        }
        if {$keep} { puts $target $command } else { incr dropped }
    }
    close $target
    puts "[file tail $path]: $dropped commands left out"
}

# The timing model is written without set_driving_cell, because
# write_timing_model adds a clock port's driving cell into every arc.
write_without $commands $::env(VIEWS_OUT)/rse_${mode}_model.sdc {"set_driving_cell *"}

# The port comparison sets its own delays at the ports and reads the
# model in a wrapper, so it takes clocks, exceptions and loads alone.
write_without $commands $::env(VIEWS_OUT)/rse_${mode}_ports.sdc \
    {"current_design *" "set_driving_cell *" "set_input_delay *" "set_output_delay *" "set_timing_derate *"}
