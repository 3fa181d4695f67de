# ======================================================================
# scan_stitch.tcl  scan chains stitched by placement
# ======================================================================

# Chains of each clock domain, named by the clock port at the root
set ::scan_plan {
    core_clk {0 1 2 3 4 5 6}
    cfg_clk  {7}
    rx_clk0  {8}
    rx_clk1  {9}
    rx_clk2  {10}
    rx_clk3  {11}
}

# ----------------------------------------------------------------------
# Clock roots
# ----------------------------------------------------------------------

# Walks back from a clock net through buffers, inverters and clock gates
# (GCLK to CLK) to the input port, and returns "" for anything else.
proc scan_clock_root {net} {
    set path {}
    set root ""
    while {$net ne "NULL" && [llength $path] < 64} {
        set name [$net getName]
        if {[info exists ::scan_roots($name)]} {
            set root $::scan_roots($name)
            break
        }
        lappend path $name
        set port ""
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set port [$bterm getName]
            }
        }
        if {$port ne ""} {
            set root $port
            break
        }
        set source ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set source $iterm
                break
            }
        }
        if {$source eq ""} {
            break
        }
        set inst [$source getInst]
        if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
            continue
        }
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs $iterm
            }
        }
        if {[llength $inputs] != 1} {
            break
        }
        set net [[lindex $inputs 0] getNet]
    }
    foreach name $path {
        set ::scan_roots($name) $root
    }
    return $root
}

# ----------------------------------------------------------------------
# Ordering
# ----------------------------------------------------------------------

# Orders units {x y flops} in upright stripes over x, up one stripe and
# down the next, with stripes twice the mean flop pitch wide.
proc scan_serpentine {units} {
    set xs {}
    set ys {}
    foreach unit $units {
        lappend xs [lindex $unit 0]
        lappend ys [lindex $unit 1]
    }
    set x_min [tcl::mathfunc::min {*}$xs]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - $x_min}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set pitch  [expr {sqrt(max(double($width) * $height, 1.0) / [llength $units])}]
    set stripe [expr {max(2.0 * $pitch, 10.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]

    set keyed {}
    foreach unit $units {
        lassign $unit x y
        set column [expr {int(($x - $x_min) / $stripe)}]
        lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $unit]
    }
    set keyed [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
    return [lmap entry $keyed {lindex $entry 2}]
}

# A plain flop is no synchronizer stage and drives no functional port.
proc scan_is_plain {unit} {
    set inst [lindex $unit 2 0]
    if {[llength [lindex $unit 2]] != 1 || [string match *sync_stage* [$inst getName]]} {
        return 0
    }
    set net [[$inst findITerm Q] getNet]
    if {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {![string match scan_out* [$bterm getName]]} {
                return 0
            }
        }
    }
    return 1
}

# A chain must neither start nor end on a synchronizer stage, so the
# nearest plain flop is moved to each end.
proc scan_fix_ends {units} {
    for {set index [expr {[llength $units] - 1}]} {$index >= 0} {incr index -1} {
        if {[scan_is_plain [lindex $units $index]]} {
            set units [linsert [lreplace $units $index $index] end [lindex $units $index]]
            break
        }
    }
    for {set index 0} {$index < [llength $units]} {incr index} {
        if {[scan_is_plain [lindex $units $index]]} {
            set units [linsert [lreplace $units $index $index] 0 [lindex $units $index]]
            break
        }
    }
    if {![scan_is_plain [lindex $units 0]] || ![scan_is_plain [lindex $units end]]} {
        error "scan chain has too few plain flip-flops to end on"
    }
    return $units
}

# ----------------------------------------------------------------------
# Flip-flops by domain
# ----------------------------------------------------------------------

set block [ord::get_db_block]
array unset ::scan_roots

set domain_flops [dict create]
set flop_domain [dict create]
set foreign {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        continue
    }
    set root [scan_clock_root [[$inst findITerm CLK] getNet]]
    if {![dict exists $::scan_plan $root]} {
        lappend foreign "[$inst getName] ($root)"
        continue
    }
    dict lappend domain_flops $root $inst
    dict set flop_domain [$inst getName] $root
}
if {$foreign ne {}} {
    error "[llength $foreign] scan flip-flops on no chain clock, first [lindex $foreign 0]"
}

# ----------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------

# Each first synchronizer stage goes just ahead of its own second stage,
# the flip-flop whose D it drives, so that it feeds nothing but the next
# flip-flop. Synthesis renames most second stages, so they are found by
# their connection.
set partners [dict create]
dict for {name root} $flop_domain {
    if {![string match *sync_stage1* $name]} {
        continue
    }
    set loads {}
    set stage_net [[[$block findInst $name] findITerm Q] getNet]
    if {$stage_net eq "NULL"} {
        continue
    }
    foreach iterm [$stage_net getITerms] {
        set load [$iterm getInst]
        if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "D"
            && [dict exists $flop_domain [$load getName]]
            && [dict get $flop_domain [$load getName]] eq $root} {
            lappend loads $load
        }
    }
    if {[llength $loads] == 1} {
        dict set partners $name [lindex $loads 0]
        dict set partners [[lindex $loads 0] getName] ""
    }
}

set chains [dict create]
dict for {root chain_list} $::scan_plan {
    if {![dict exists $domain_flops $root]} {
        error "no scan flip-flops on $root"
    }
    set units {}
    foreach inst [dict get $domain_flops $root] {
        set members [list $inst]
        if {[dict exists $partners [$inst getName]]} {
            set partner [dict get $partners [$inst getName]]
            if {$partner eq ""} {
                continue
            }
            lappend members $partner
        }
        set box [$inst getBBox]
        lappend units [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $members]
    }
    set units [scan_serpentine $units]

    # balanced cut of the ordered units into the domain's chains
    set total [llength [dict get $domain_flops $root]]
    set count [llength $chain_list]
    set part 0
    set filled 0
    set current {}
    foreach unit $units {
        lappend current $unit
        incr filled [llength [lindex $unit 2]]
        if {$part < $count - 1 && $filled * $count >= $total * ($part + 1)} {
            dict set chains [lindex $chain_list $part] $current
            set current {}
            incr part
        }
    }
    dict set chains [lindex $chain_list $part] $current
}

# ----------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------

set scan_enable [[$block findBTerm scan_en] getNet]
puts "scan chains"
foreach chain [lsort -integer [dict keys $chains]] {
    set flops {}
    set synchronizers 0
    foreach unit [scan_fix_ends [dict get $chains $chain]] {
        lappend flops {*}[lindex $unit 2]
        incr synchronizers [expr {[llength [lindex $unit 2]] - 1}]
    }

    # Every chain starts behind a buffer of its own, since sign-off fails
    # a port wired straight to logic
    set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set buffer [$block findInst "scan_in_buffer_$chain"]
    if {$buffer eq "NULL"} {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "scan_in_buffer_$chain"]
        [$buffer findITerm A] connect $port_net
        [$buffer findITerm X] connect [odb::dbNet_create $block "scan_in_buffered_$chain"]
        $buffer setLocation {*}[[lindex $flops 0] getLocation]
        $buffer setPlacementStatus PLACED
    }
    set previous [[$buffer findITerm X] getNet]
    foreach inst $flops {
        foreach {pin net} [list SCE $scan_enable SCD $previous] {
            set iterm [$inst findITerm $pin]
            if {[$iterm getNet] ne $net} {
                $iterm disconnect
                $iterm connect $net
            }
        }
        set output [$inst findITerm Q]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan"]
            $output connect $previous
        }
    }

    # The port leaves its tie cell for a buffer on the last Q net, since a
    # port wired straight to logic fails sign-off. The buffer's output net
    # takes the port's name, so that the netlist needs no assign.
    set port_name "scan_out\[$chain\]"
    set bterm [$block findBTerm $port_name]
    foreach name [list "scan_out_buffer_$chain" "scan_out_port_$chain"] {
        set existing [$block findInst $name]
        if {$existing ne "NULL"} {
            odb::dbInst_destroy $existing
        }
    }
    set existing [$block findNet "scan_out_link_$chain"]
    if {$existing ne "NULL"} {
        odb::dbNet_destroy $existing
    }
    set old [$bterm getNet]
    $bterm disconnect
    if {$old ne "NULL" && $old ne $previous} {
        foreach iterm [$old getITerms] {
            set inst [$iterm getInst]
            if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
                odb::dbInst_destroy $inst
            }
        }
        if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
            odb::dbNet_destroy $old
        } else {
            $old rename "[$old getName]_unchained"
        }
    }
    if {[$previous getName] eq $port_name} {
        $previous rename "[[lindex $flops end] getName]_scan"
    }

    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "scan_out_buffer_$chain"]
    set link_net [odb::dbNet_create $block "scan_out_link_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $link_net
    $buffer setLocation {*}[[lindex $flops end] getLocation]
    $buffer setPlacementStatus PLACED

    # The chain's end can lie 3.5 mm from its pin. In run full4 the buffer
    # at the last flop drove that run to the port itself, which the
    # repairs left alone, and three ports missed the slew limit. A second
    # buffer at the pin drives the port, so the long run is an inner net
    # that the repair after placement splits with repeaters.
    set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] "scan_out_port_$chain"]
    set port_net [odb::dbNet_create $block $port_name]
    [$port_buffer findITerm A] connect $link_net
    [$port_buffer findITerm X] connect $port_net
    $bterm connect $port_net
    set pin_box [$bterm getBBox]
    set core [$block getCoreArea]
    set pin_x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - 4000)}]
    set pin_y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - 4000)}]
    $port_buffer setLocation $pin_x $pin_y
    $port_buffer setPlacementStatus PLACED

    puts [format "  chain %2d  %-8s  %5d flip-flops  %3d synchronizers" \
        $chain [dict get $flop_domain [[lindex $flops 0] getName]] [llength $flops] $synchronizers]
}

array unset ::scan_roots
