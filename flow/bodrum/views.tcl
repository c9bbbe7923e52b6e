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

# Port budgets count from the built tree's mean clock arrival, which the
# constraints measure when they are read (at_mean_arrival picks the register
# nearest the mean as the reference pin). Read before any parasitics, as
# open_top_stage reads them, the pick rests on latencies without wires: on
# the routed top of 6f85a05 the register so picked stood 0.26 ns earlier at
# ss than the one that sign-off picks, and the flow timed map_bcid into
# u_map_input.slice_half[2] at 0.000 ns where sign-off read -0.268 ns. Each
# stage that times with the built tree therefore reads the constraints again
# once its parasitics are in, and then the parasitics again (the script given),
# since a load set after an arrival was asked for is timed on the old net
# model until then. Sign-off reads them in the same order.
proc constrain_on_parasitics {reload} {
    read_constraints
    release_test_controls
    uplevel 1 $reload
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

# Padding for every legalization. A tie cell abutting some cells breaks
# npc.2, so it keeps a site either side. The topology cells pack against the
# west edge of their strip, and detailed routing dwelt there for hours on
# met1 and met2 shorts, so they keep a site either side too. Padding on
# every cell overflowed global routing in the map strip (402, and 3,401 with
# the same padding in global placement).
proc set_cell_padding {} {
    set_placement_padding -masters $::tie_master -left 1 -right 1
    set_placement_padding -instances [get_cells $::topology_cells] -left 1 -right 1
}

# No padding, for the placement check after a legalization that kept cells
# locked beside padded ones
proc clear_cell_padding {} {
    set_placement_padding -masters $::tie_master -left 0 -right 0
    set_placement_padding -instances [get_cells $::topology_cells] -left 0 -right 0
}
