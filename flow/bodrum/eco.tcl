# ============================================================================
# eco.tcl : edits and rerouting on the routed top
# ============================================================================

# ----------------------------------------------------------------------------
# Nets changed by an edit
# ----------------------------------------------------------------------------

# A later round may find the name that an earlier round gave, so a count
# follows it then.
proc unused_name {name} {
    set block [ord::get_db_block]
    set result $name
    for {set count 2} {[$block findInst $result] ne "NULL" || [$block findNet $result] ne "NULL"} {incr count} {
        set result ${name}_$count
    }
    return $result
}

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

# ----------------------------------------------------------------------------
# Router markers
# ----------------------------------------------------------------------------

# Wires of the nets named by the router's remaining markers are destroyed,
# so that the next detailed_route routes them afresh. Returns the count.
proc destroy_marker_wires {report} {
    set block [ord::get_db_block]
    set names {}
    set file [open $report]
    foreach line [split [read $file] \n] {
        if {![string match *srcs:* $line]} continue
        foreach {match name} [regexp -all -inline {net:(\S+)} $line] { lappend names $name }
    }
    close $file
    set count 0
    foreach name [lsort -unique $names] {
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "eco: marker net $name is not in the design" }
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr count
        }
    }
    return $count
}

# Markers in a router report
proc marker_count {report} {
    set file [open $report]
    set count [regexp -all {bbox = } [read $file]]
    close $file
    return $count
}

# The nets of each marker of the report are routed again. Later passes are
# capped, because passes on a few stubborn markers took a minute each without
# mending them. Cells beside the markers were moved away by 4 um and
# legalized here before, which mended one met1 short at the corner of SRAM 1
# (route record, section 9); on the top of 799599c the same step moved 16
# cells around one met1 short in the map strip, and the router went from
# 4,380 markers in its first pass to 795 after ten (30 minutes), where it was
# stopped. Routing only the short's two nets again took it to 1 in 5 passes;
# none of the nine ways tried there did better, and this one moves nothing
# (route record, section 14). Returns the count of nets routed again.
proc mend_markers {report output label} {
    global_route -start_incremental
    set rerouted [destroy_marker_wires $report]
    global_route -end_incremental
    puts "$label: $rerouted nets of router markers routed again"
    if {$rerouted} { detailed_route -output_drc $output -droute_end_iter 20 -verbose 1 }
    return $rerouted
}

# ----------------------------------------------------------------------------
# Legalization of new cells
# ----------------------------------------------------------------------------

# Every placed cell but those given is locked, so that legalization seats
# only the new ones in free sites. Returns the locked cells.
proc lock_placed {{except {}}} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || [lsearch -exact $except $inst] >= 0} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    return $locked
}

# The placement check runs without padding, since locked cells may stand
# beside padded ones.
proc legalize {{locked {}}} {
    set_cell_padding
    detailed_placement
    clear_cell_padding
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement -verbose
}

# ----------------------------------------------------------------------------
# Detours
# ----------------------------------------------------------------------------

# How far a net's routing guides reach beyond the box of its pins (um), and
# its antenna diodes, which are left out of the box since the antenna stage
# places them along the route that it found. Returns an empty list for a
# net without guides or with fewer than two other pins.
proc guide_detour {net} {
    set unit [[ord::get_db] getDbuPerMicron]
    set guide_x {}
    set guide_y {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend guide_x [$box xMin] [$box xMax]
        lappend guide_y [$box yMin] [$box yMax]
    }
    set pin_x {}
    set pin_y {}
    set diodes {}
    foreach iterm [$net getITerms] {
        if {[string match *diode* [[[$iterm getInst] getMaster] getName]]} {
            lappend diodes [$iterm getInst]
            continue
        }
        lassign [$iterm getAvgXY] placed x y
        if {$placed} {
            lappend pin_x $x
            lappend pin_y $y
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            set box [$bpin getBBox]
            lappend pin_x [$box xMin]
            lappend pin_y [$box yMin]
        }
    }
    if {![llength $guide_x] || [llength $pin_x] < 2} { return {} }
    set beyond [expr {double([tcl::mathfunc::max {*}$guide_x] - [tcl::mathfunc::min {*}$guide_x]
                           - [tcl::mathfunc::max {*}$pin_x] + [tcl::mathfunc::min {*}$pin_x]
                           + [tcl::mathfunc::max {*}$guide_y] - [tcl::mathfunc::min {*}$guide_y]
                           - [tcl::mathfunc::max {*}$pin_y] + [tcl::mathfunc::min {*}$pin_y]) / $unit}]
    return [list $beyond $diodes]
}

# Point halfway along the guides of a two-pin net from its driver, and the
# length of the guides between its pins, in database units. The router
# writes a two-pin net's guides in order along its path; where one guide
# does not hold the point that the one before it led to, or the last does
# not hold the load, the guides are not one path and the list is empty.
proc guide_middle {net driver} {
    lassign [$driver getAvgXY] placed x y
    set points [list [list $x $y]]
    set length 0
    set cell 0
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set left [$box xMin]
        set right [$box xMax]
        set bottom [$box yMin]
        set top [$box yMax]
        if {$x < $left || $x > $right || $y < $bottom || $y > $top} { return {} }
        set width [expr {$right - $left}]
        set height [expr {$top - $bottom}]
        set cell [expr {min($width, $height)}]
        if {$width > $height} {
            set next [expr {$x - $left < $right - $x ? $right - $cell / 2 : $left + $cell / 2}]
            incr length [expr {abs($next - $x)}]
            set x $next
        } elseif {$height > $width} {
            set next [expr {$y - $bottom < $top - $y ? $top - $cell / 2 : $bottom + $cell / 2}]
            incr length [expr {abs($next - $y)}]
            set y $next
        }
        lappend points [list $x $y]
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lassign [$iterm getAvgXY] placed load_x load_y }
    }
    if {abs($load_x - $x) > $cell || abs($load_y - $y) > $cell} { return {} }

    # Walk to half the length
    set remaining [expr {$length / 2}]
    lassign [lindex $points 0] x y
    foreach point [lrange $points 1 end] {
        lassign $point next_x next_y
        set step [expr {abs($next_x - $x) + abs($next_y - $y)}]
        if {$step >= $remaining} {
            if {$step > 0} {
                set x [expr {$x + ($next_x - $x) * $remaining / $step}]
                set y [expr {$y + ($next_y - $y) * $remaining / $step}]
            }
            return [list $x $y $length]
        }
        set remaining [expr {$remaining - $step}]
        set x $next_x
        set y $next_y
    }
    return [list $x $y $length]
}

# Diodes are renumbered to close the gaps that destroyed ones leave: the
# antenna repair names its diodes ANTENNA_<count + 1> on, and with a gap
# its next name was taken and it crashed. The highest numbers take the
# free ones.
proc renumber_diodes {} {
    set block [ord::get_db_block]
    set numbers {}
    foreach inst [$block getInsts] {
        if {[regexp {^ANTENNA_(\d+)$} [$inst getName] -> number]} { dict set numbers $number $inst }
    }
    set count [dict size $numbers]
    set high {}
    foreach number [lsort -integer -decreasing [dict keys $numbers]] {
        if {$number > $count} { lappend high $number }
    }
    set free {}
    for {set number 1} {$number <= $count} {incr number} {
        if {![dict exists $numbers $number]} { lappend free $number }
    }
    foreach number $free old $high {
        [dict get $numbers $old] rename ANTENNA_$number
    }
    puts "route repair: [llength $free] diodes renamed into ANTENNA_1 to ANTENNA_$count"
}
