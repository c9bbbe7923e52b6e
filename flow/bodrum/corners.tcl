# ============================================================================
# corners.tcl : top-level parasitics written and read by corner
# ============================================================================

source flow/common/corners.tcl

# Parasitics of every loaded corner, each extracted with its own rules as
# sign-off does. Extraction reorders the routed wires in the database, and
# detailed routing later reads some of them as diagonal and stops (DRT-1010),
# so a session that extracts writes no database.
proc write_corner_parasitics {folder} {
    global corners
    file mkdir $folder
    foreach corner [dict keys $corners] {
        extract_corner $corner
        write_spef $folder/$corner.spef
    }
}

proc read_corner_parasitics {folder} {
    global corners
    foreach corner [dict keys $corners] {
        read_spef -corner $corner $folder/$corner.spef
    }
}
