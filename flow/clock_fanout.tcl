# ======================================================================
# clock_fanout.tcl  clock buffers split to the kit's fanout limit
# ======================================================================

# The tree builder can leave a root buffer driving 16 buffers, twice the
# kit's fanout limit of 8. Each such net gets its loads split into groups
# of at most 8 by position, each behind a new buffer of the root's own
# cell at the group's center, so that every branch gains one stage.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set limit 8
set split 0

foreach net [$block getNets] {
    set driver ""
    set loads  {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {$driver eq "" || [llength $loads] <= $limit} continue
    set cell [[[$driver getInst] getMaster] getName]
    set name [[$driver getInst] getName]
    if {![string match sg13g2_buf* $cell] || ![regexp {^(clkbuf_|clock_)} $name]} continue

    set ordered {}
    foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] x y
        lappend ordered [list $x $y $iterm]
    }
    set ordered [lsort -integer -index 0 $ordered]
    set groups  [expr {([llength $ordered] + $limit - 1) / $limit}]
    set size    [expr {([llength $ordered] + $groups - 1) / $groups}]

    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $ordered [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
        set sum_x 0.0
        set sum_y 0.0
        foreach member $members {
            set sum_x [expr {$sum_x + [lindex $member 0]}]
            set sum_y [expr {$sum_y + [lindex $member 1]}]
        }
        set x [expr {$sum_x / [llength $members] / $dbu}]
        set y [expr {$sum_y / [llength $members] / $dbu}]
        set output [clock_add_buffer ${name}_split_$group $cell $net $x $y]
        foreach member $members {
            set iterm [lindex $member 2]
            $iterm disconnect
            $iterm connect $output
        }
    }
    puts "clock_fanout: $name split from [llength $loads] loads into $groups"
    incr split
}
puts "clock_fanout: $split clock nets split"

# ----------------------------------------------------------------------
# Far registers
# ----------------------------------------------------------------------

# The tree builder can hang a register straight on an upper stage far
# from the stage's other loads. In run full1 one such pin, 280 um from
# its driver, had 179 ps of slew at the typical corner against the
# specification's 150 ps. On a stage that also drives buffers, registers
# farther than clock_reach from the driver get a buffer of their own
# beside it, which then drives that wire alone. Leaf nets are left as
# the tree builder made them.
set clock_reach 150.0
set far_count 0

foreach net [$block getNets] {
    set driver ""
    set far {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq ""} continue
    set name [[$driver getInst] getName]
    if {![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]] || ![regexp {^(clkbuf_|clock_)} $name]} continue
    set stage_loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]]} {
            incr stage_loads
        }
    }
    if {!$stage_loads} continue
    lassign [[$driver getInst] getLocation] driver_x driver_y

    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || [string match sg13g2_buf* [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        if {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu) > $clock_reach} {
            lappend far $iterm
        }
    }
    if {![llength $far]} continue

    set output [clock_add_buffer ${name}_reach sg13g2_buf_8 $net \
        [expr {$driver_x / double($dbu)}] [expr {$driver_y / double($dbu)}]]
    foreach iterm $far {
        $iterm disconnect
        $iterm connect $output
    }
    puts "clock_fanout: [llength $far] registers of $name moved behind ${name}_reach"
    incr far_count
}
puts "clock_fanout: $far_count clock nets with far registers"
