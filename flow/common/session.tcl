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
    global rc_file min_layer max_layer clock_layer dont_use
    foreach pattern $dont_use { set_dont_use [get_lib_cells $pattern] }
    read_constraints
    source $rc_file
    set_routing_layers -signal $min_layer-$max_layer -clock $clock_layer-$max_layer
}

# A constraint that matches nothing only warns, so any warning stops here.
proc read_constraints {} {
    global sdc_file
    sta::redirect_string_begin
    set failed [catch {read_sdc $sdc_file} message]
    set said [sta::redirect_string_end]
    puts -nonewline $said
    if {$failed} { error "constraints: $message" }
    if {[regexp {\[(WARNING|ERROR) STA-} $said]} { error "constraints: $sdc_file warns, see above" }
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

# A stage setting from the environment, or its default
proc stage_setting {name default} {
    if {[info exists ::env($name)]} { return $::env($name) }
    return $default
}

proc stage_time {start} {
    return [format "%.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
}

# ----------------------------------------------------------------------------
# Gates for CI
# ----------------------------------------------------------------------------

# Every endpoint constrained, no clock or delay missing
proc check_constraints {} {
    sta::redirect_string_begin
    check_setup -verbose
    set said [sta::redirect_string_end]
    if {[string trim $said] ne ""} {
        puts $said
        error "constraints: check_setup is not clean"
    }
    puts "constraints: check_setup clean"
}

# Every supply pin of every instance on a net
proc check_supplies {} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} { error "supplies: [llength $open] pins open, first [lrange $open 0 4]" }
    puts "supplies: every supply pin connected"
}
