# ======================================================================
# spef_check.tcl  read back the corner SPEFs
# ======================================================================

source [file dirname [info script]]/corners.tcl

foreach corner $corners {
    read_spef -name $corner -corner $corner $::env(VIEWS_OUT)/rse_$corner.spef
}

proc has_loads {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL"} {
        set net [$bterm getNet]
    } else {
        set split [string last "/" $name]
        set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
        if {$inst eq "NULL"} { return 1 }
        set net [[$inst findITerm [string range $name [expr {$split + 1}] end]] getNet]
    }
    if {$net eq "NULL"} { return 0 }
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} { return 1 }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} { return 1 }
    }
    return 0
}

# Every loaded net must be annotated at every corner. Drivers without a
# load (unread inputs, clock tree dummy loads, unused SRAM outputs) have
# no wire to extract.
set failures 0
foreach corner $corners {
    sta::redirect_string_begin
    report_parasitic_annotation -name $corner -report_unannotated
    set report [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
        puts $report
        puts "VIEWS FAIL  $corner: annotation report not understood"
        incr failures
        continue
    }
    set loaded {}
    foreach line [split $report "\n"] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} continue
        if {[has_loads $name]} { lappend loaded $name }
    }
    puts "$corner: $unannotated unannotated drivers, [llength $loaded] of them loaded, $partial partially annotated"
    if {[llength $loaded] || $partial} {
        puts "VIEWS FAIL  $corner: [llength $loaded] loaded drivers unannotated ([lrange $loaded 0 4]), $partial partially annotated"
        incr failures
    }
}

if {$failures} { exit 1 }
puts "VIEWS DONE  spef"
