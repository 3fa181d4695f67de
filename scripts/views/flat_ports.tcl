# ======================================================================
# flat_ports.tcl  flat port timing at the slow corner
# ======================================================================

source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/port_timing.tcl

set out $::env(VIEWS_OUT)
read_sdc $out/rse_func_ports.sdc
read_corner_spefs

measure_ports $out/port_arcs.tsv $out/port_flat.tsv

# Again with the mode's derates, as sign-off times the block
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay
measure_ports $out/port_arcs.tsv $out/port_flat_derated.tsv
