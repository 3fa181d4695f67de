# ======================================================================
# layer_rc.tcl  Metal5 capacitance fitted to sign-off extraction
# ======================================================================

# The platform's Metal5 capacitance (0.086 fF/um) is half of what
# sign-off's extraction gives. Fitted over the 11,482 nets longer than
# 200 um of run full3 (scripts/layer_rc_fit.py), Metal5 came to
# 0.179 fF/um, while Metal2 to Metal4 lay within 13% below the platform's
# values. Global routing puts the long nets on Metal5, so the repair
# after it saw them at half their load, and 686 pins missed the slew
# limit once extracted.
set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 1.79E-04

# Each corner's layer capacitance scaled as sign-off scales its typical
# extraction (RSE_SLOW_CAP, RSE_FAST_CAP in config.mk). Until run full5
# the estimates after global routing took the typical values at both
# corners, so a long net read about 12% light at the slow corner and 12%
# heavy at the fast one, where hold is judged.
foreach corner $::env(CORNERS) {
    set scale [dict get [dict create slow $::env(RSE_SLOW_CAP) fast $::env(RSE_FAST_CAP) typ 1.0] $corner]
    set scene [sta::find_scene $corner]
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getRoutingLevel] == 0} { continue }
        est::set_layer_rc_cmd $layer $scene [est::layer_resistance $layer $scene] \
            [expr {[est::layer_capacitance $layer $scene] * $scale}]
    }
    puts [format "layer_rc: %s corner, layer capacitance x%s" $corner $scale]
}
