# ============================================================================
# corners.tcl : parasitics and slack by corner
# ============================================================================

# Expects rc_file, rc_scale, corners, signal_wire_rc, clock_wire_rc, cut_ohms,
# rcx_rules and rcx_corner from the level's settings file.

# Wire estimates for every loaded corner, the platform's values scaled
proc set_corner_rc {} {
    global rc_file rc_scale corners signal_wire_rc clock_wire_rc
    set file  [open $rc_file]
    set lines [split [read $file] \n]
    close $file
    foreach corner [dict keys $corners] {
        set scale [dict get $rc_scale $corner]
        foreach line $lines {
            if {[lindex $line 0] ne "set_layer_rc"} continue
            set options {}
            foreach {key value} [lrange $line 1 end] {
                if {$key in {-capacitance -resistance}} { set value [expr {$value * $scale}] }
                lappend options $key $value
            }
            set_layer_rc -corner $corner {*}$options
        }
        set_wire_rc -corner $corner -signal {*}$signal_wire_rc
        set_wire_rc -corner $corner -clock  {*}$clock_wire_rc
    }
}

# Each cut back at its technology value, for extraction
proc set_cut_resistance {} {
    global cut_ohms
    dict for {name ohms} $cut_ohms {
        [[ord::get_db_tech] findLayer $name] setResistance $ohms
    }
}

# Parasitics of one corner, extracted with that corner's rules; a session
# holds one corner when it extracts.
proc extract_corner {corner} {
    global rcx_rules rcx_corner
    set_cut_resistance
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $rcx_rules.[dict get $rcx_corner $corner].calibre
}

# Worst setup and hold slack of one corner, in ns
proc corner_slack {corner side} {
    return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
}

proc corner_tns {corner side} {
    return [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side]]
}

proc slack_summary {label} {
    global corners
    set line "$label:"
    foreach corner [dict keys $corners] {
        append line [format "  %s setup %.3f (TNS %.3f) hold %.3f" $corner \
            [corner_slack $corner max] [corner_tns $corner max] [corner_slack $corner min]]
    }
    puts $line
}
