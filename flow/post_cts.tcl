# ======================================================================
# post_cts.tcl  tree balancing, constraints again, timing repair
# ======================================================================

# ----------------------------------------------------------------------
# Balancing
# ----------------------------------------------------------------------

# Taps, SRAM clocks and the cfg_clk line are padded with propagated
# clocks, before the port budgets are tied to the register arrivals.
source [file join [file dirname [file normalize [info script]]] clock_fanout.tcl]

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
clock_balance

# ----------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------

# The port budgets count from the mean clock arrival at the registers,
# which exists only once the tree is built. The SDC is read again for
# that, and the stock repair after the tree is skipped in its favour.
read_sdc $::env(RSE_SDC)
source [file join [file dirname [file normalize [info script]]] sram_hold.tcl]
rse_sram_hold_margin
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement
