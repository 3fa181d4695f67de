# ======================================================================
# sram_hold.tcl  further hold margin at the SRAM clock pins, flow only
# ======================================================================

# In run full5 the hold repair after global routing left every endpoint
# at +0.150 ns or more on its estimate, and bank 7's write data read
# -0.052 ns at the fast corner after extraction (11 endpoints, all at
# that macro's data inputs): 0.20 ns between the two. The register sat
# 900 um (Manhattan) from its macro pin, on a north tap, while the macro's
# clock comes from a south spine, so most of both clock paths and a long
# data net are estimates. The repairs after the tree and after global
# routing therefore see the SRAM clock pins with 0.20 ns more hold
# uncertainty than the constraints' 0.05 ns. The constraints themselves,
# which sign-off, the ECO stage and the views read, are not changed.

set ::rse_sram_hold_uncertainty [expr {0.05 + 0.20}]

proc rse_sram_hold_margin {} {
    set pins {}
    foreach pin [get_pins -quiet {*/A_CLK */B_CLK}] {
        if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
            lappend pins $pin
        }
    }
    if {[llength $pins] == 0} {
        error "sram_hold: no SRAM clock pin found"
    }
    set_clock_uncertainty -hold $::rse_sram_hold_uncertainty $pins
    puts [format "sram_hold: hold uncertainty %.2f ns at %d SRAM clock pins" \
        $::rse_sram_hold_uncertainty [llength $pins]]
}
