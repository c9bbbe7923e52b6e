# ============================================================================
# session.tcl : views, corners and database loading for stages
# ============================================================================

# Expects lef_files, corners, dont_use, rc_file, sdc_file, min_layer, max_layer,
# clock_layer and threads from the level's settings file.

proc read_views {{with_lef 0}} {
    global lef_files corners threads
    set_thread_count $threads
    if {$with_lef} {
        foreach lef $lef_files { read_lef $lef }
    }
    define_corners {*}[dict keys $corners]
    dict for {corner lib} $corners { read_liberty -corner $corner $lib }
}

proc read_timing {} {
    global rc_file sdc_file min_layer max_layer clock_layer dont_use
    foreach pattern $dont_use { set_dont_use [get_lib_cells $pattern] }
    read_sdc $sdc_file
    source $rc_file
    set_routing_layers -signal $min_layer-$max_layer -clock $clock_layer-$max_layer
}

proc open_stage {database} {
    read_views
    read_db $database
    read_timing
}

proc close_stage {database} {
    file mkdir [file dirname $database]
    write_db $database
    puts "stage written: $database"
}

# Instance area in square microns, by database units
proc instance_area {inst} {
    set master [$inst getMaster]
    set unit   [[ord::get_db] getDbuPerMicron]
    return [expr {double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
}

proc stage_time {start} {
    return [format "%.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
}
