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
