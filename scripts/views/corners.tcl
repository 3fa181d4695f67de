# ======================================================================
# corners.tcl  libraries and parasitics by corner
# ======================================================================

# VIEWS_CORNERS names the corners, each with its Liberty files in
# VIEWS_LIBS_<CORNER> and its parasitics in rse_<corner>.spef.
set corners $::env(VIEWS_CORNERS)
define_corners {*}$corners

foreach corner $corners {
    foreach lib $::env(VIEWS_LIBS_[string toupper $corner]) {
        read_liberty -corner $corner $lib
    }
}

read_db $::env(VIEWS_ODB)

# Loads must be set before the SPEF is read, or they are timed wrongly
proc read_corner_spefs {} {
    foreach corner $::corners {
        read_spef -corner $corner $::env(VIEWS_OUT)/rse_$corner.spef
    }
}
