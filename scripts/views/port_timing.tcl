# ======================================================================
# port_timing.tcl  setup, hold and output delay at each port
# ======================================================================

# Each arc of the model is timed as write_timing_model times it: from an
# input at time 0 at the pin to the capturing register, and from the
# clock pin to an output. Setup and hold are the constraints against the
# clock at its pin, without uncertainty.
proc ns {seconds} {
    return [format %.4f [sta::time_sta_ui $seconds]]
}

proc port_margin {kind port clock} {
    set side [expr {$kind eq "setup" ? "max" : "min"}]
    set worst ""
    foreach end [find_timing_paths -from [get_ports $port] -to [get_clocks $clock] -path_delay $side \
                     -group_path_count 20 -endpoint_path_count 1] {
        if {[$end is_unconstrained]} continue
        set arrival [$end data_arrival_time]
        set latency [$end target_clk_delay]
        if {$kind eq "setup"} {
            set margin [expr {$arrival - $latency + [$end margin]}]
        } else {
            set margin [expr {$latency - $arrival + [$end margin]}]
        }
        if {$worst eq "" || $margin > $worst} { set worst $margin }
    }
    return $worst
}

proc output_delay {port clock side} {
    set worst ""
    foreach end [find_timing_paths -from [get_clocks $clock] -to [get_ports $port] -path_delay $side \
                     -group_path_count 20 -endpoint_path_count 1] {
        if {[$end is_unconstrained]} continue
        set arrival [$end data_arrival_time]
        if {$worst eq "" || ($side eq "max" && $arrival > $worst) || ($side eq "min" && $arrival < $worst)} {
            set worst $arrival
        }
    }
    return $worst
}

proc measure_ports {arcs_file out_file} {
    set arcs {}
    set source [open $arcs_file]
    while {[gets $source line] >= 0} { lappend arcs [split $line "\t"] }
    close $source

    # Every port at time 0 against each clock of its arcs
    foreach arc $arcs {
        lassign $arc kind port clock
        if {$kind eq "clock_to_output"} {
            set_output_delay 0 -clock $clock -add_delay [get_ports $port]
        } else {
            set_input_delay 0 -clock $clock -add_delay [get_ports $port]
        }
    }

    set target [open $out_file w]
    foreach arc [lsort -unique $arcs] {
        lassign $arc kind port clock
        if {$kind eq "clock_to_output"} {
            set late [output_delay $port $clock max]
            set early [output_delay $port $clock min]
            puts $target [join [list clock_to_output $port $clock [expr {$late eq "" ? "none" : [ns $late]}]] "\t"]
            puts $target [join [list clock_to_output_min $port $clock [expr {$early eq "" ? "none" : [ns $early]}]] "\t"]
        } else {
            set margin [port_margin $kind $port $clock]
            puts $target [join [list $kind $port $clock [expr {$margin eq "" ? "none" : [ns $margin]}]] "\t"]
        }
    }
    close $target
}
