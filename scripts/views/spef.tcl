# ======================================================================
# spef.tcl  corner parasitics of the final layout
# ======================================================================

read_db $::env(VIEWS_ODB)

# ----------------------------------------------------------------------
# Via resistance
# ----------------------------------------------------------------------

# The flow's set_layer_rc leaves its own cut resistance in the database
# (2 ohm on Via1). Every cut layer gets the kit's value back from its
# technology LEF before extraction.
set tech_lef [open $::env(VIEWS_KIT_TECH_LEF)]
set layer ""
while {[gets $tech_lef line] >= 0} {
    if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
        set layer [[ord::get_db_tech] findLayer $name]
    } elseif {$layer ne "" && [$layer getType] eq "CUT" && [regexp {^\s+RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
        $layer setResistance $ohms
        puts "via resistance [$layer getName] $ohms ohm"
    } elseif {[regexp {^END\s} $line]} {
        set layer ""
    }
}
close $tech_lef

# ----------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------

define_process_corner -ext_model_index 0 typ
extract_parasitics -ext_model_file $::env(VIEWS_RCX_RULES)
write_spef $::env(VIEWS_OUT)/rse_typ.spef

# The slow and fast corners scale the extracted capacitance by 1.12 and
# 0.88 and keep its resistance, as sign-off does: the slow SPEF gives
# sign-off's slack exactly on run full1, and one with the resistance
# scaled too did not. Each factor applies to the extracted values, not
# to those of the previous adjustment.
adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
write_spef $::env(VIEWS_OUT)/rse_slow.spef

adjust_rc -res_factor 1.0 -cc_factor 0.88 -gndc_factor 0.88
write_spef $::env(VIEWS_OUT)/rse_fast.spef
