# ======================================================================
# macro_diodes.tcl  antenna diodes at the SRAMs' inputs and loads
# ======================================================================

# The antenna rule of the technology LEF (cumulative metal area over gate
# area, 200 without a diode) holds in the GDS only where every gate of a
# net is protected. check_antennas sees a macro only through its LEF, not
# the metal and gates inside it, so nets across an SRAM's edge can break
# the rule in the GDS while it finds nothing: the metal inside an SRAM
# behind an input pin counts toward the ratio, and the router's wire to
# it may reach its pin only from a higher metal than the one that joins
# its driver. Before global routing, a protection diode (sg13g2_antennanp) is
# therefore put beside
#   - each SRAM input pin on a net that a logic cell drives, and
#   - each input pin of a logic cell that an SRAM output drives,
# then the supplies are connected and the diodes legalized.
#
# An SRAM input tied to a constant is driven by its own tie cell, which
# repair_tie_fanout has placed beside the pin; the tie cell's diffusion
# joins the net on Metal1 and protects it, so such pins get no diode.
# The strict antenna check on the GDS (make antenna-strict) judges the
# result, macros' own metal and gates included.

proc rse_macro_diode_report {out text} {
    puts $text
    puts $out $text
}

proc rse_macro_diodes {} {
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    if {$master eq "NULL"} {
        error "macro_diodes: no sg13g2_antennanp in the libraries"
    }
    set diode_pin [$master findMTerm A]
    if {$diode_pin eq "NULL"} {
        error "macro_diodes: sg13g2_antennanp has no pin A"
    }
    set width  [$master getWidth]
    set height [$master getHeight]
    set halo_y [expr {round($::env(RSE_HALO_Y) * $dbu)}]
    set halo_x [expr {round($::env(RSE_HALO_X) * $dbu)}]

    # Each request: name of the protected pin, net, target x y
    set requests {}
    set tied 0
    set inputs 0
    set macros 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        incr macros
        set box [$inst getBBox]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
            if {[$iterm isInputSignal]} {
                set tie 0
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
                        set tie 1
                    }
                }
                if {$tie} {
                    incr tied
                    continue
                }
                # Beside the pin, just off the macro's nearest edge and its
                # row cut
                set pin [$iterm getBBox]
                set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
                set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
                set to_bottom [expr {$y - [$box yMin]}]
                set to_top    [expr {[$box yMax] - $y}]
                set to_left   [expr {$x - [$box xMin]}]
                set to_right  [expr {[$box xMax] - $x}]
                set nearest [expr {min($to_bottom, $to_top, $to_left, $to_right)}]
                if {$nearest == $to_bottom} {
                    set tx [expr {$x - $width / 2}]
                    set ty [expr {[$box yMin] - $halo_y - $height}]
                } elseif {$nearest == $to_top} {
                    set tx [expr {$x - $width / 2}]
                    set ty [expr {[$box yMax] + $halo_y}]
                } elseif {$nearest == $to_left} {
                    set tx [expr {[$box xMin] - $halo_x - $width}]
                    set ty $y
                } else {
                    set tx [expr {[$box xMax] + $halo_x}]
                    set ty $y
                }
                lappend requests [list "input $pin_name" $net $tx $ty $x $y]
                incr inputs
            } elseif {[$iterm isOutputSignal]} {
                foreach load [$net getITerms] {
                    if {![$load isInputSignal]} continue
                    set load_inst [$load getInst]
                    set load_master [$load_inst getMaster]
                    if {[$load_master isBlock] || [$load_master getType] ne "CORE"} continue
                    lassign [$load_inst getLocation] lx ly
                    set pin [$load getBBox]
                    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
                    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
                    lappend requests [list "load [$load_inst getName]/[[$load getMTerm] getName] of $pin_name" \
                        $net [expr {$lx + [$load_master getWidth]}] $ly $x $y]
                }
            }
        }
    }
    if {$macros == 0} {
        error "macro_diodes: no macro in the design"
    }

    set out [open $::env(REPORTS_DIR)/5_macro_diodes.rpt w]
    set index 0
    set diodes {}
    foreach request $requests {
        lassign $request what net tx ty px py
        set name rse_macro_antenna_$index
        incr index
        set diode [odb::dbInst_create $block $master $name]
        if {$diode eq "NULL"} {
            error "macro_diodes: could not create $name"
        }
        $diode setLocation $tx $ty
        $diode setPlacementStatus PLACED
        # The SRAM nets are dont_touch for the repairs, which also bars
        # connecting to them
        set touch [$net isDoNotTouch]
        $net setDoNotTouch 0
        [$diode findITerm A] connect $net
        $net setDoNotTouch $touch
        lappend diodes [list $diode $what $px $py]
    }
    global_connect
    rse_macro_diode_report $out [format "macro_diodes: %d macros, %d diodes (%d beside SRAM inputs, %d beside loads of SRAM outputs), %d tied SRAM inputs left to their tie cells" \
        $macros [llength $diodes] $inputs [expr {[llength $diodes] - $inputs}] $tied]

    # Legalized with every other cell held where it is
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![string match rse_macro_antenna_* [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    set status [catch {detailed_placement} message]
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    if {$status} {
        close $out
        error "macro_diodes: legalization failed: $message"
    }
    check_placement

    # Distance of each diode's pin from the pin it protects
    set worst 0.0
    set worst_what ""
    set total 0.0
    foreach entry $diodes {
        lassign $entry diode what px py
        set pin [[$diode findITerm A] getBBox]
        set dx [expr {abs(([$pin xMin] + [$pin xMax]) / 2 - $px) / double($dbu)}]
        set dy [expr {abs(([$pin yMin] + [$pin yMax]) / 2 - $py) / double($dbu)}]
        set distance [expr {$dx + $dy}]
        set total [expr {$total + $distance}]
        if {$distance > $worst} {
            set worst $distance
            set worst_what $what
        }
        puts $out [format "%-12s %8.1f um  %s" [$diode getName] $distance $what]
    }
    rse_macro_diode_report $out [format "macro_diodes: diode to protected pin, mean %.1f um, worst %.1f um (%s)" \
        [expr {[llength $diodes] ? $total / [llength $diodes] : 0.0}] $worst $worst_what]
    close $out
}

rse_macro_diodes
