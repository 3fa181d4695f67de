# ======================================================================
# pre_global_route.tcl  tree builder's wire rules taken off
# ======================================================================

# Global routing stopped with GRT-0183 (heap underflow in 3D maze
# routing) on the root net of a lane tree during the repair after the
# first global route. The tree builder's own non-default rules are taken
# off; the trunk and branch rule of the core clock stays.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [string match CTS_NDR* [$rule getName]]} {
        $net setNonDefaultRule NULL
        incr cleared
    }
}
puts "pre_global_route: non-default rule taken off $cleared tree nets"

# ----------------------------------------------------------------------
# Antenna diodes at the SRAMs
# ----------------------------------------------------------------------

# Before the first global route, so that the router and the repairs see
# them (flow/macro_diodes.tcl).
source [file join [file dirname [file normalize [info script]]] macro_diodes.tcl]

# ----------------------------------------------------------------------
# Layer parasitics
# ----------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] layer_rc.tcl]

# ----------------------------------------------------------------------
# Layer capacity
# ----------------------------------------------------------------------

# The placement keeps the floorplan's reserve, but global routing gets
# more of Metal3 and Metal5. With the core_clk side of each lane outside
# its fence, the read words cross the fence edges, and a trial overflowed
# there (x = 820, 1800 and 3200 um, up to 200 um from the south edge) by
# 27 on Metal3 and 79 on Metal5, while Metal5 was 29% used overall.
set_global_routing_layer_adjustment Metal3 0.40
set_global_routing_layer_adjustment Metal5 0.05

# ----------------------------------------------------------------------
# Repair margins
# ----------------------------------------------------------------------

# The repair after global routing aims 45% under the slew limit and 20%
# under the capacitance limits. Routed and extracted, run full2 had 629
# pins over the 1 ns slew limit at the slow corner (worst 1.98 ns, on
# lane clock gate enables), where global routing had estimated 39. In
# run full4, with a 30% margin, seven signal pins still read up to
# 1.153 ns, each driven by a gate of the only size the library has.
set ::env(SLEW_MARGIN) 45
set ::env(CAP_MARGIN)  20

# The setup repair after global routing removes no buffer, since no
# design repair with the margins above follows it. In run full5 it
# took out the buf_1 that placement had put after the nand3_1 _253376_,
# which then drove 421 um of wire to its one load alone and read
# 1.0004 ns of slew after extraction, the run's only slew miss.
set ::env(SKIP_BUFFER_REMOVAL) 1

# The repair after global routing aims 0.15 ns over the setup limit. In
# run full5 it left the crossbar's path from bb_valid to bank 0's write
# data at 0.000 ns on its estimate, which read -0.146 ns after extraction
# (7 endpoints), so any error of the estimate became a miss. The repair
# after the tree keeps the flow's margin of 0.0 ns.
set ::env(SETUP_SLACK_MARGIN) 0.15

# The repairs see the SRAM clock pins with a further hold margin.
source [file join [file dirname [file normalize [info script]]] sram_hold.tcl]
rse_sram_hold_margin

# ----------------------------------------------------------------------
# Lane groups
# ----------------------------------------------------------------------

# Buffers that the repairs after global routing add on a lane's own nets
# join its group before each legalization.
source [file join [file dirname [file normalize [info script]]] lane_groups.tcl]
rse_lane_wrap_legalizer global_route
