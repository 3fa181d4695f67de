# ======================================================================
# lef_check.tcl  read back the abstract
# ======================================================================

read_lef $::env(VIEWS_TECH_LEF)
read_lef $::env(VIEWS_OUT)/rse.lef

set failures 0
proc fail {message} {
    global failures
    puts "VIEWS FAIL  $message"
    incr failures
}

set master [[ord::get_db] findMaster rse]
if {$master eq "NULL"} {
    fail "no macro rse in the abstract"
    exit 1
}

# ----------------------------------------------------------------------
# Outline and pins
# ----------------------------------------------------------------------

puts [format "outline %.2f x %.2f um" [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}]]

set signal_pins 0
set supply_pins {}
foreach mterm [$master getMTerms] {
    set layers {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] { lappend layers [[$box getTechLayer] getName] }
    }
    set layers [lsort -unique $layers]
    if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supply_pins [$mterm getName]
        if {$layers ne "TopMetal1"} { fail "supply pin [$mterm getName] on $layers, TopMetal1 wanted" }
        puts "supply pin [$mterm getName] [$mterm getSigType] on $layers, [llength [$mpin getGeometry]] shapes"
    } else {
        incr signal_pins
        if {[llength $layers] == 0} { fail "pin [$mterm getName] has no shape" }
    }
}
puts "signal pins $signal_pins"
if {$signal_pins != $::env(VIEWS_SIGNAL_PINS)} { fail "$signal_pins signal pins, $::env(VIEWS_SIGNAL_PINS) in the database" }
if {[lsort $supply_pins] ne {VDD VSS}} { fail "supply pins [lsort $supply_pins], VDD and VSS wanted" }

# ----------------------------------------------------------------------
# Obstructions
# ----------------------------------------------------------------------

set obstructed {}
foreach box [$master getObstructions] { lappend obstructed [[$box getTechLayer] getName] }
set obstructed [lsort -unique $obstructed]
puts "obstructions on $obstructed"
foreach layer {TopVia2 TopMetal2} {
    if {$layer in $obstructed} { fail "obstruction on $layer, which belongs to the chip" }
}
if {"TopMetal1" ni $obstructed} { fail "no obstruction on TopMetal1" }

if {$failures} { exit 1 }
puts "VIEWS DONE  abstract"
