# ============================================================================
# corners.tcl : sector parasitics by corner
# ============================================================================

# Expects rc_file, rc_scale, corners, rcx_rules, rcx_corner and cut_ohms from
# the settings file.

# Wire estimates for every loaded corner, the platform's values scaled
proc set_corner_rc {} {
    global rc_file rc_scale corners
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
        set_wire_rc -corner $corner -signal -layer met1
        set_wire_rc -corner $corner -clock  -layer met3
    }
}

# Each cut back at its technology value, for extraction
proc set_cut_resistance {} {
    global cut_ohms
    dict for {name ohms} $cut_ohms {
        [[ord::get_db_tech] findLayer $name] setResistance $ohms
    }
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
        append line [format "  %s setup %.3f hold %.3f" $corner [corner_slack $corner max] [corner_slack $corner min]]
    }
    puts $line
}
