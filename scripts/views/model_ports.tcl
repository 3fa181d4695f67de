# ======================================================================
# model_ports.tcl  read back the Liberty models and time their ports
# ======================================================================

source [file dirname [info script]]/port_timing.tcl

set out $::env(VIEWS_OUT)

proc read_model {corner} {
    read_liberty $::out/rse_$corner.lib
    if {[get_lib_cells rse_$corner/rse] eq ""} {
        puts "VIEWS FAIL  no cell rse in rse_$corner.lib"
        exit 1
    }
    puts "rse_$corner.lib: [llength [get_lib_pins rse_$corner/rse/*]] pins and buses"
}

# ----------------------------------------------------------------------
# Slow model in place
# ----------------------------------------------------------------------

# The model stands in for the block as the chip reads it, with the abstract
read_lef $::env(VIEWS_TECH_LEF)
read_lef $out/rse.lef
read_model slow

read_verilog $out/rse_wrapper.v
link_design rse_wrapper
read_sdc $out/rse_func_ports.sdc

measure_ports $out/port_arcs.tsv $out/port_model.tsv

# ----------------------------------------------------------------------
# Other corners
# ----------------------------------------------------------------------

# Read only after the slow model is timed, because the corner's cell is
# taken from the library read last.
read_model typ
read_model fast

puts "VIEWS DONE  liberty"
