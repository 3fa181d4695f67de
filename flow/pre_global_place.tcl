# ======================================================================
# pre_global_place.tcl  gain buffering ahead of global placement
# ======================================================================

# Timing-driven placement repairs the kit's fanout limit of 8 with
# chains of repeaters, each one a buf_1 that drives seven loads and the
# next repeater. In run full4 the 45 failing setup endpoints ran through
# such chains at 0.5 to 0.6 ns slew per stage, and the later repairs
# did not take them apart. Gain buffering builds each tree from the
# most critical loads outward and sizes every buffer to its load, so
# the placer's repair finds no fanout left to split. It runs right
# before placement, after the stock script has stripped the buffers and
# buffered the ports.
rename global_placement rse_global_placement

proc global_placement {args} {
    log_cmd repair_design -pre_placement -match_cell_footprint -verbose
    puts "pre_global_place: [sta::max_fanout_violation_count] fanout violations after gain buffering"
    rse_global_placement {*}$args
}
