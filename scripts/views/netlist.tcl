# ======================================================================
# netlist.tcl  netlists and abstract of the final layout
# ======================================================================

read_db $::env(VIEWS_ODB)
set out $::env(VIEWS_OUT)

# ----------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------

# Fill, antenna diodes and any other cell without logic leave the logic
# netlist. The netlist for LVS keeps every cell and the supply pins.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            lappend physical [$master getName]
        }
    }
}
puts "physical cells left out of the logic netlist: $physical"

set logic 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $physical} { incr logic }
}
puts "logic cells $logic"
puts "all cells [llength [[ord::get_db_block] getInsts]]"
set signal 0
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} { incr signal }
}
puts "ports [llength [[ord::get_db_block] getBTerms]]"
puts "signal ports $signal"

write_verilog -remove_cells $physical $out/rse.v
write_verilog -include_pwr_gnd $out/rse_lvs.v

# ----------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------

# Every layer that the block uses is obstructed over the whole outline.
# TopMetal2 carries nothing of the block, so it stays free for the chip.
write_abstract_lef -bloat_occupied_layers $out/rse.lef
