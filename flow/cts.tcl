# ======================================================================
# cts.tcl  core clock trunk, branches and taps
# ======================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_left   [expr {[$core xMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]

# ----------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------

# A buf_16 stage costs about 0.13 ns at the slow corner before any load,
# so the core insertion follows the number of stages more than their
# length. Runs full1 and full3 spent nine and seven buf_16 stages on the
# trunk and halving branches (1.79 and 1.69 ns). Here the pin buffer
# drives the whole trunk, eight spine drivers at the middle each drive a
# Metal5 spine segment with eight taps, and the taps sit about every
# 250 um along the spines, on four rows, so that a local tree keeps to
# about 300 registers.
set ::clock_trunk_cell   sg13g2_buf_16
set ::clock_sram_cell    sg13g2_buf_8
set ::clock_stage_length 2400.0
set ::clock_column_width 250.0

# The platform estimates clock wires at 2.49 ohm/um, a Metal2 figure,
# while the trunk and spines run on Metal5. At that value the pin
# buffer's 2.2 mm trunk alone read about 1.5 ns, the near and far taps of
# a spine drifted apart, and the balancing padded every tap eight times
# in a trial. Global routing puts the trunk and spines on Metal2 and
# Metal3 whatever their rule, so the rule widens Metal3 (below), and
# clock wires are estimated at Metal3's resistance at triple width and
# the capacitance fitted to sign-off's extraction (layer_rc.tcl). The
# local trees' nets are short enough that their resistance matters little.
set_wire_rc -clock -resistance 5.14E-04 -capacitance 1.79E-04

# ----------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------

# Macro outlines with a margin, in um
set ::clock_keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend ::clock_keepouts [list \
            [expr {[$box xMin] / double($dbu) - 6}] [expr {[$box yMin] / double($dbu) - 6}] \
            [expr {[$box xMax] / double($dbu) + 6}] [expr {[$box yMax] / double($dbu) + 6}]]
    }
}

# Lane fences are exclusive: a tap that falls in one moves to its edge.
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend ::clock_keepouts [list \
            [expr {[$box xMin] / double($dbu) - 6}] [expr {[$box yMin] / double($dbu) - 6}] \
            [expr {[$box xMax] / double($dbu) + 6}] [expr {[$box yMax] / double($dbu) + 6}]]
    }
}

# A point on a macro is moved to the nearer of the macro's lower and
# upper edges, since the channels between macros are narrow.
proc clock_free_spot {x y} {
    foreach box $::clock_keepouts {
        lassign $box left bottom right top
        if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
            set y [expr {($y - $bottom < $top - $y) ? $bottom : $top}]
        }
    }
    return [list $x $y]
}

# One buffer from the net in to a new net out, placed near x y
proc clock_add_buffer {name cell input x y} {
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $cell]
    set inst   [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $input
        } elseif {[$iterm isOutputSignal]} {
            $iterm connect $output
        }
    }
    lassign [clock_free_spot $x $y] x y
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    return $output
}

# Buffers every stage length or less along a path of straight runs,
# the last one at the end point
proc clock_run {name input points} {
    set length 0.0
    foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
        if {$x1 eq ""} break
        set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    set stages [expr {max(1, int(ceil($length / $::clock_stage_length - 1e-6)))}]
    set net $input
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set distance [expr {$length * $stage / $stages}]
        foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
            if {$x1 eq ""} break
            set run [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
            if {$distance <= $run + 1e-6} break
            set distance [expr {$distance - $run}]
        }
        set fraction [expr {$run > 0 ? $distance / $run : 1.0}]
        set x [expr {$x0 + ($x1 - $x0) * $fraction}]
        set y [expr {$y0 + ($y1 - $y0) * $fraction}]
        set net [clock_add_buffer ${name}_$stage $::clock_trunk_cell $net $x $y]
    }
    return $net
}

# ----------------------------------------------------------------------
# Center band
# ----------------------------------------------------------------------

# The band lies between the two rows of banks. The link SRAM inside it
# is left out of the search.
set core_middle_y [expr {($core_bottom + $core_top) / 2}]
set south_row_top    $core_bottom
set north_row_bottom $core_top
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match *g_bank* [$inst getName]]} continue
    set box [$inst getBBox]
    set bottom [expr {[$box yMin] / double($dbu)}]
    set top    [expr {[$box yMax] / double($dbu)}]
    if {$top < $core_middle_y} {
        set south_row_top [expr {max($south_row_top, $top)}]
    } else {
        set north_row_bottom [expr {min($north_row_bottom, $bottom)}]
    }
}
set band_y   [expr {($south_row_top + $north_row_bottom) / 2}]

# The spines lie at a quarter of the band's height from its middle line,
# and the taps at an eighth from their spine, so that the four tap rows
# split the band evenly.
set ::clock_spine_offset [expr {($north_row_bottom - $south_row_top) / 4}]
set ::clock_tap_offset   [expr {($north_row_bottom - $south_row_top) / 8}]
set middle_x [expr {($core_left + $core_right) / 2}]
puts "Clock band at y $band_y um, middle at x $middle_x um"

# ----------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------

# From the pin the trunk turns into the band at the east core edge and
# runs west to the middle with no loads. Its one stage is the pin buffer.
set clock_port [$block findBTerm core_clk]
set clock_net  [$clock_port getNet]
set pin_box    [$clock_port getBBox]
set pin_x      [expr {min([$pin_box xMin] / double($dbu), $core_right - 10)}]
set pin_y      [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]

set sinks {}
foreach iterm [$clock_net getITerms] {
    lappend sinks $iterm
}

set trunk_net [clock_add_buffer clock_trunk_0 $::clock_trunk_cell $clock_net $pin_x $pin_y]

# ----------------------------------------------------------------------
# Spines and taps
# ----------------------------------------------------------------------

# Two spines run east and west from the middle, one above and one below
# the band's middle line. Each half spine has an inner and an outer
# segment of four columns, and each column has a tap above and below
# its spine. Every segment driver sits at the middle, so that every tap
# is three stages from the pin.
set columns [expr {max(2, 2 * round(($core_right - $core_left) / $::clock_column_width / 2))}]
set column_width [expr {($core_right - $core_left) / $columns}]
set per_segment [expr {$columns / 4}]
set ::clock_taps {}
set ::clock_segments {}
set spine_nets {}
foreach {spine spine_y} [list north [expr {$band_y + $::clock_spine_offset}] south [expr {$band_y - $::clock_spine_offset}]] {
    for {set segment 0} {$segment < 4} {incr segment} {
        # Segments 0 and 1 west (outer, inner), 2 and 3 east (inner, outer)
        set first [expr {$segment * $per_segment}]
        set last  [expr {$first + $per_segment - 1}]
        set side  [expr {$segment < 2 ? "west" : "east"}]
        set kind  [expr {$segment in {0 3} ? "outer" : "inner"}]
        set driver_x [expr {$middle_x + ($side eq "west" ? -4.0 : 4.0) * ($kind eq "outer" ? 2 : 1)}]
        set segment_net [clock_add_buffer clock_spine_${spine}_${side}_${kind} $::clock_trunk_cell $trunk_net $driver_x $spine_y]
        lappend spine_nets $segment_net
        lappend ::clock_segments [list $segment_net $spine \
            [expr {$core_left + $first * $column_width}] [expr {$core_left + ($last + 1) * $column_width}]]
        for {set column $first} {$column <= $last} {incr column} {
            set left     [expr {$core_left + $column * $column_width}]
            set right    [expr {$left + $column_width}]
            set column_x [expr {($left + $right) / 2}]
            foreach {row tap_y} [list upper [expr {$spine_y + $::clock_tap_offset}] lower [expr {$spine_y - $::clock_tap_offset}]] {
                set name clock_tap_${spine}_${row}_[format %.0f $column_x]
                set tap_net [clock_add_buffer $name $::clock_trunk_cell $segment_net $column_x $tap_y]
                lappend ::clock_taps [list $tap_net $left $right $tap_y]
            }
        }
    }
}

# ----------------------------------------------------------------------
# Sinks to taps
# ----------------------------------------------------------------------

# Register clock pins go to the nearest tap row of their column. Each
# SRAM clock pin has a buffer of its own beside the pin, driven from the
# spine segment of its row and column, so that the balancing can clock
# the macro ahead of its registers. In run full4 the SRAMs hung on two
# star nets from the pin, up to 3.5 mm long with no repeater: their far
# ends missed the slew limit, and their delay on placement estimates
# was 0.1 to 0.15 ns above the extracted one, which drew bank 4 to
# 0.64 ns ahead. On a spine the macro shares the wire that its
# registers' taps see, up to the segment.
set sram_nets [dict create]
foreach iterm $sinks {
    set inst [$iterm getInst]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]

    if {[[$inst getMaster] isBlock]} {
        set spine [expr {$y < $band_y - $::clock_spine_offset ? "south" : "north"}]
        set segment_net ""
        foreach segment $::clock_segments {
            lassign $segment net segment_spine left right
            if {$segment_spine eq $spine && $x >= $left - 1e-6 && $x <= $right + 1e-6} {
                set segment_net $net
                break
            }
        }
        if {$segment_net eq ""} {
            error "cts: no spine segment for the clock pin of [$inst getName] at $x $y"
        }
        if {![dict exists $sram_nets [$inst getName]]} {
            set name clock_sram_[dict size $sram_nets]
            dict set sram_nets [$inst getName] [clock_add_buffer $name $::clock_sram_cell $segment_net $x $y]
        }
        set sram_net [dict get $sram_nets [$inst getName]]
        $iterm disconnect
        $iterm connect $sram_net
        continue
    }

    set best ""
    foreach tap $::clock_taps {
        lassign $tap tap_net left right tap_y
        if {$x < $left - 1e-6 || $x > $right + 1e-6} continue
        if {$best eq "" || abs($y - $tap_y) < $best_distance} {
            set best $tap_net
            set best_distance [expr {abs($y - $tap_y)}]
        }
    }
    $iterm disconnect
    $iterm connect $best
}

# ----------------------------------------------------------------------
# cfg_clk delay line
# ----------------------------------------------------------------------

# cfg_clk runs the core trunk's path to the middle and comes back east
# to its registers on stages of the same length, so that its insertion
# follows core_clk's at every corner. The balancing after the tree pads
# the small rest.
set cfg_port [$block findBTerm cfg_clk]
set cfg_net  [$cfg_port getNet]
set cfg_box  [$cfg_port getBBox]
set cfg_x    [expr {min([$cfg_box xMin] / double($dbu), $core_right - 10)}]
set cfg_y    [expr {([$cfg_box yMin] + [$cfg_box yMax]) / 2.0 / $dbu}]

set cfg_sinks {}
set sink_x 0.0
set sink_y 0.0
foreach iterm [$cfg_net getITerms] {
    lappend cfg_sinks $iterm
    set box [$iterm getBBox]
    set sink_x [expr {$sink_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set sink_y [expr {$sink_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
set sink_x [expr {$sink_x / [llength $cfg_sinks]}]
set sink_y [expr {$sink_y / [llength $cfg_sinks]}]

set cfg_line [clock_add_buffer clock_cfg_0 $::clock_trunk_cell $cfg_net $cfg_x $cfg_y]
set cfg_line [clock_run clock_cfg_out $cfg_line [list $cfg_x $cfg_y $cfg_x $band_y $middle_x $band_y]]
set cfg_line [clock_run clock_cfg_back $cfg_line [list $middle_x $band_y $sink_x $band_y $sink_x $sink_y]]
foreach iterm $cfg_sinks {
    $iterm disconnect
    $iterm connect $cfg_line
}

# ----------------------------------------------------------------------
# Non-default rule
# ----------------------------------------------------------------------

# Trunk and spines at twice the spacing and two or three
# times the width. Global routing took these nets on Metal2 and Metal3
# in every trial, with or without the rule, a 4x spacing on the lower
# layers or resistance-aware layer assignment, so the width goes where
# they run: the 2.1 mm trunk on Metal3 at its own width has 3.2 kohm.
set tech   [ord::get_db_tech]
set widths   {}
set spacings {}
foreach {layer_name width} {Metal2 2.0 Metal3 3.0 Metal4 2.0 Metal5 3.0} {
    set layer [$tech findLayer $layer_name]
    lappend widths   $layer_name [expr {$width * [$layer getWidth] / $dbu}]
    lappend spacings $layer_name [expr {2.0 * [$layer getSpacing] / $dbu}]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
foreach net [$block getNets] {
    if {[string match clock_trunk* [$net getName]] || [string match clock_spine* [$net getName]]
        || [string match clock_cfg_* [$net getName]]} {
        assign_ndr -ndr clock_trunk -net [$net getName]
    }
}

# ----------------------------------------------------------------------
# Local trees
# ----------------------------------------------------------------------

# The tree builder works below the taps only, on the other clocks and
# behind the lane clock gates. Its fanout is held to the kit's limit.
# The net list goes as one plain string, since the tool splits it on
# spaces and a Tcl list would brace the escaped bus names.
set tree_nets {}
foreach tap $::clock_taps {
    lappend tree_nets [[lindex $tap 0] getName]
}
lappend tree_nets [$cfg_line getName]
foreach port {rx_clk0 rx_clk1 rx_clk2 rx_clk3} {
    lappend tree_nets [[[$block findBTerm $port] getNet] getName]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}

set ::env(CTS_ARGS) [list \
    -sink_clustering_enable \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
    -clk_nets [join $tree_nets " "]]
puts "Clock trunk: [llength $::clock_taps] taps on [llength $spine_nets] spine segments, [dict size $sram_nets] SRAM branches, [llength $tree_nets] nets for the tree builder"

# ----------------------------------------------------------------------
# Balancing after the tree, called from the post-tree step
# ----------------------------------------------------------------------

# Each pad is one small buffer ahead of a tap, an SRAM buffer or the
# last stage of the cfg_clk line. Arrivals are the latest of the loaded
# corners, with parasitics estimated again after every round.
set ::clock_pad_cell  sg13g2_buf_4
set ::clock_tolerance 0.06
set ::clock_advance   0.4

proc clock_pad_before {inst_name name} {
    set block  [ord::get_db_block]
    set inst   [$block findInst $inst_name]
    set input  [$inst findITerm A]
    set net    [$input getNet]
    set master [[ord::get_db] findMaster $::clock_pad_cell]
    set pad    [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    $input disconnect
    [$pad findITerm A] connect $net
    [$pad findITerm X] connect $output
    $input connect $output
    $pad setLocation {*}[$inst getLocation]
    $pad setPlacementStatus PLACED
}

# The odb name keeps the escapes of bus brackets, which get_pins reads
# as literal brackets.
proc clock_sta_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# The first instance above a register whose name matches, found by
# walking up the tree
proc clock_root_of {iterm pattern} {
    set net [$iterm getNet]
    while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
        set inst [$driver getInst]
        if {[string match $pattern [$inst getName]]} {
            return [$inst getName]
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

proc clock_mean {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / max(1, [llength $pins])}]
}

proc clock_center {pins} {
    set arrivals [lsort -real [lmap pin $pins {get_property $pin arrival_max_rise}]]
    return [expr {([lindex $arrivals 0] + [lindex $arrivals end]) / 2}]
}

# Register clock pins of one clock, as timing pins
proc clock_registers {clock} {
    set pins {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered] {
        if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
            lappend pins $pin
        }
    }
    return $pins
}

# Registers that drive a macro's inputs or take its outputs
proc clock_macro_registers {macro_cell} {
    set inputs  [get_pins -of_objects $macro_cell -filter "direction == input"]
    set outputs [get_pins -of_objects $macro_cell -filter "direction == output"]
    set pins {}
    foreach cell [concat [get_fanin -to $inputs -startpoints_only -only_cells -flat] \
                         [get_fanout -from $outputs -endpoints_only -only_cells -flat]] {
        foreach pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] {
            if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
                lappend pins $pin
            }
        }
    }
    return $pins
}

proc clock_balance {} {
    set block [ord::get_db_block]
    set core_registers [clock_registers core_clk]

    # Taps: each tap's register range is centered on the latest one
    set tap_pins [dict create]
    foreach pin $core_registers {
        set tap [clock_root_of [sta::sta_to_db_pin $pin] clock_tap_*]
        if {$tap ne ""} {
            dict lappend tap_pins $tap $pin
        }
    }
    set target [tcl::mathfunc::max {*}[lmap {tap pins} $tap_pins {clock_center $pins}]]
    for {set round 0} {$round < 8} {incr round} {
        set padded 0
        dict for {tap pins} $tap_pins {
            if {$target - [clock_center $pins] > $::clock_tolerance} {
                clock_pad_before $tap ${tap}_pad_$round
                incr padded
            }
        }
        puts "Clock taps, round $round: centers wanted at [format %.3f $target] ns, $padded taps padded"
        if {!$padded} break
        estimate_parasitics -placement
    }

    # SRAMs: each macro is clocked about 0.4 ns ahead of its registers
    set macros [dict create]
    foreach inst [$block getInsts] {
        if {![string match clock_sram_* [$inst getName]] || [string match *_pad_* [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set sram_net [$iterm getNet]
            }
        }
        foreach iterm [$sram_net getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                set clock_pin [clock_sta_pin $iterm]
            }
        }
        set registers [clock_macro_registers [get_cells -of_objects $clock_pin]]
        dict set macros [$inst getName] [list $clock_pin $registers]
    }
    for {set round 0} {$round < 8} {incr round} {
        set padded 0
        dict for {name entry} $macros {
            lassign $entry clock_pin registers
            set advance [expr {[clock_mean $registers] - [get_property $clock_pin arrival_max_rise]}]
            if {$advance - $::clock_advance > $::clock_tolerance} {
                clock_pad_before $name ${name}_pad_$round
                incr padded
            }
        }
        puts "Clock SRAMs, round $round: $padded of [dict size $macros] padded"
        if {!$padded} break
        estimate_parasitics -placement
    }

    # cfg_clk: the line's last stage is padded to core_clk's mean
    set core_mean [clock_mean $core_registers]
    set cfg_registers [clock_registers cfg_clk]
    set last [clock_root_of [sta::sta_to_db_pin [lindex $cfg_registers 0]] clock_cfg_back_*]
    for {set round 0} {$round < 12} {incr round} {
        set cfg_mean [clock_mean $cfg_registers]
        if {$core_mean - $cfg_mean <= $::clock_tolerance} break
        clock_pad_before $last ${last}_pad_$round
        estimate_parasitics -placement
    }
    puts "Clock cfg_clk: mean [format %.3f $cfg_mean] ns against core_clk [format %.3f $core_mean] ns, $round pads"
}

# ----------------------------------------------------------------------
# Lane groups
# ----------------------------------------------------------------------

# The tree builder's buffers on a lane's rx_clk nets, and the repair
# buffers after it, join the lane's group before each legalization.
source [file join [file dirname [file normalize [info script]]] lane_groups.tcl]
rse_lane_wrap_legalizer cts
