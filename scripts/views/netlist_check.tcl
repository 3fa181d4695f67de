# ======================================================================
# netlist_check.tcl  read back one hand-off netlist
# ======================================================================

foreach lef $::env(VIEWS_LEFS) { read_lef $lef }
foreach lib $::env(VIEWS_LIBS_SLOW) { read_liberty $lib }

set netlist $::env(VIEWS_NETLIST)
read_verilog $netlist
link_design rse

set block [ord::get_db_block]
set failures 0
set cells [llength [$block getInsts]]
puts "[file tail $netlist]: $cells cells, [llength [$block getNets]] nets, [llength [$block getBTerms]] ports"

if {$cells != $::env(VIEWS_CELLS)} {
    puts "VIEWS FAIL  $cells cells, $::env(VIEWS_CELLS) wanted"
    incr failures
}
if {[llength [$block getBTerms]] != $::env(VIEWS_PORTS)} {
    puts "VIEWS FAIL  [llength [$block getBTerms]] ports, $::env(VIEWS_PORTS) wanted"
    incr failures
}

if {$failures} { exit 1 }
puts "VIEWS DONE  [file tail $netlist]"
