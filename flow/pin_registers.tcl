# ======================================================================
# pin_registers.tcl  SRAM interface flops beside their macro pins
# ======================================================================

# Each flop that drives an SRAM input, and the one load of each SRAM output,
# is moved after global placement to the column of its macro pin just
# outside the macro's keep-out, and detailed placement legalizes it there.
# The read data path from DOUT takes 7.1 ns of the period at the slow corner
# and leaves no room for a wire across the band.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set gap   [expr {round(($::env(RSE_HALO_Y) + 2.0) * $dbu)}]

# ----------------------------------------------------------------------
# Read-data buffers
# ----------------------------------------------------------------------

# Timing-driven global placement repairs the DOUT nets while the cells are
# still spread out, and leaves buffers between the pin and its load. They
# are removed so that the load itself comes to the pin.
set buffers {}
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    foreach pin [$macro getITerms] {
        if {![$pin isOutputSignal]} continue
        set net [$pin getNet]
        while {$net ne "NULL"} {
            set loads {}
            foreach other [$net getITerms] {
                if {[$other isInputSignal]} {
                    lappend loads [$other getInst]
                }
            }
            set buffer [lindex $loads 0]
            if {[llength $loads] != 1 || ![string match sg13g2_buf_* [[$buffer getMaster] getName]]} break
            lappend buffers $buffer
            set net [[$buffer findITerm X] getNet]
        }
    }
}

# Each buffer is bypassed in the database, from the pin outwards. In the
# flow's session remove_buffers with a list of names removed every buffer
# in the design.
foreach buffer $buffers {
    set input  [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm X] getNet]
    foreach other [$output getITerms] {
        if {[$other getInst] ne $buffer} {
            $other disconnect
            $other connect $input
        }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
}
puts "pin_registers: [llength $buffers] buffers removed from SRAM read data"

# ----------------------------------------------------------------------
# Moves
# ----------------------------------------------------------------------

set moved 0
set held  0

foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]
    # R0 has its pins on the bottom edge, MX on the top edge
    set below [expr {[$macro getOrient] ne "MX"}]

    foreach pin [$macro getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        set read    [$pin isOutputSignal]
        set pin_box [$pin getBBox]
        set x [expr {[$pin_box xMin] / 2 + [$pin_box xMax] / 2}]

        set cells {}
        foreach other [$net getITerms] {
            set inst [$other getInst]
            if {$inst eq $macro} continue
            if {$read || ([$other isOutputSignal] && [string match "*sdfrbpq*" [[$inst getMaster] getName]])} {
                lappend cells $inst
            }
        }

        # The link SRAM's read register has an enable, which synthesis maps
        # into one or two gates in front of the flop. Gates and flop go to
        # the pin together.
        set cell [lindex $cells 0]
        while {$read && [llength $cells] in {1 2 3} && ![string match "*sdfrbpq*" [[$cell getMaster] getName]]} {
            set next {}
            foreach output [$cell getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                foreach other [[$output getNet] getITerms] {
                    if {[$other isInputSignal]} {
                        lappend next [$other getInst]
                    }
                }
            }
            if {[llength $next] != 1} break
            set cell [lindex $next 0]
            lappend cells $cell
        }

        foreach inst $cells {
            if {[$inst isFixed]} continue
            set height [[$inst getMaster] getHeight]
            set width  [[$inst getMaster] getWidth]
            if {$below} {
                set y [expr {[$box yMin] - $gap - $height}]
            } else {
                set y [expr {[$box yMax] + $gap}]
            }
            $inst setLocation [expr {$x - $width / 2}] $y
            $inst setPlacementStatus PLACED
            incr moved
        }

        # Keep the resizer off the short read net, so that no buffer comes
        # back between pin and load. The load stays PLACED for legalization.
        if {$read} {
            $net setDoNotTouch 1
            incr held
        }
    }
}
puts "pin_registers: $moved cells moved beside their SRAM pins, $held read nets set dont_touch"
