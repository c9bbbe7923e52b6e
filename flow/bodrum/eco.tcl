# ============================================================================
# eco.tcl : nets changed by a repair after routing
# ============================================================================

# Pins of every signal net, with their positions
proc net_pins {} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] placed x y
            lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]@$x,$y"
        }
        dict set found [$net getName] [lsort $pins]
    }
    return $found
}

# Wires of the nets whose pins differ are destroyed, so that detailed
# routing routes them from their new guides. Returns the count.
proc destroy_changed_wires {before after} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        set name [$net getName]
        if {![dict exists $after $name]} continue
        if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr count
        }
    }
    return $count
}
