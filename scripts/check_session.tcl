# ============================================================================
# check_session.tcl : settings, files and parasitics of own checks
# ============================================================================

# check_label names the check in every error.
proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$::check_label: $name is not set" }
    return $::env($name)
}

proc require {path} {
    if {![file exists $path]} { error "$::check_label: $path is missing" }
    return $path
}

# Drivers that report_parasitic_annotation names, less those that load
# nothing or carry a constant (the tree's dummy loads and tie cells)
proc unannotated_drivers {} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set said [sta::redirect_string_end]
    set missing {}
    foreach line [split $said \n] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} continue
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} { error "$::check_label: unannotated driver $name not found" }
        if {[sta::pin_sim_logic_value $pin] in {0 1}} continue
        set vertex [lindex [$pin vertices] end]
        set loads 0
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            if {[[$edges next] role] eq "wire"} { incr loads }
        }
        $edges finish
        if {$loads} { lappend missing [get_full_name $pin] }
    }
    return $missing
}
