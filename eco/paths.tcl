# ======================================================================
# paths.tcl  worst paths through the saturation gates
# ======================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(V11_ODB)
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(V11_SDC)
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
    source $::env(PLATFORM_DIR)/derate.tcl
}
set corner $::env(V11_CORNER)
read_spef -corner $corner $::env(V11_SPEF)

set outputs [get_pins -of_objects [get_cells eco_sat*] -filter "direction == output"]
if {[llength $outputs] == 0} {
    error "v11: no eco_sat cell in $::env(V11_ODB)"
}
puts "v11 $corner [llength [get_cells eco_sat*]] saturation cells, parasitics $::env(V11_SPEF)"

# Through the new gates: setup at slow, hold at fast
set delay [expr {$corner eq "slow" ? "max" : "min"}]
foreach path [find_timing_paths -through $outputs -path_delay $delay -scenes $corner \
                  -group_path_count 5 -endpoint_path_count 1] {
    puts [format "v11 %-4s %-5s through new gates %8.3f ns  %s -> %s" $corner \
        [expr {$delay eq "max" ? "setup" : "hold"}] [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
report_checks -through $outputs -path_delay $delay -corner $corner -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3

# The five worst hold paths of the whole block at fast
if {$corner eq "fast"} {
    foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 5 -endpoint_path_count 1] {
        puts [format "v11 %-4s %-5s whole block       %8.3f ns  %s -> %s" $corner hold [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}
