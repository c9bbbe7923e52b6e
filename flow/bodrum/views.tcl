# ============================================================================
# views.tcl : macro views and stage loading for the top
# ============================================================================

# Expects macro_libs beside the settings that flow/common/session.tcl reads.

proc read_macro_views {} {
    foreach corner [dict keys $::corners] {
        foreach lib [dict get $::macro_libs $corner] { read_liberty -corner $corner $lib }
    }
}

# The flow leaves the scan enable and test mode free, so that shift paths
# are timed with the functional ones; sign-off holds them by mode. Both
# switch only between tester cycles, which last four core periods, so their
# own paths get four cycles.
proc release_test_controls {} {
    set controls [get_ports {scan_enable test_mode}]
    unset_case_analysis $controls
    set_multicycle_path 4 -setup -from $controls
    set_multicycle_path 3 -hold  -from $controls
}

proc open_top_stage {database} {
    read_views
    read_macro_views
    read_db $database
    read_timing
    release_test_controls
    set_wire_rc -signal -layers $::wire_layers
}

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
    }
    return $found
}

# Sector index of a macro instance, from its name
proc instance_index {inst} {
    if {![regexp $::index_pattern [$inst getName] -> index]} {
        error "no sector index in [$inst getName]"
    }
    return $index
}
