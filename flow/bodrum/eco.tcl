# ============================================================================
# eco.tcl : edits and rerouting on the routed top
# ============================================================================

# ----------------------------------------------------------------------------
# Nets changed by an edit
# ----------------------------------------------------------------------------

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

# Standard cells within reach of a router marker move that far away from
# it along their row, for legalization to seat. The router left met1 shorts
# at a buffer whose input pin stood 2.7 um from the corner of SRAM 1, and
# routing its nets again left eight. Returns the moved cells.
proc move_marker_cells {report reach} {
    set block [ord::get_db_block]
    set unit  [[ord::get_db] getDbuPerMicron]
    set reach [expr {round($reach * $unit)}]
    set file  [open $report]
    set text  [read $file]
    close $file
    set moved {}
    set pattern {bbox = \(\s*([0-9.]+),\s*([0-9.]+)\) - \(\s*([0-9.]+),\s*([0-9.]+)\)}
    foreach {match x0 y0 x1 y1} [regexp -all -inline $pattern $text] {
        set cx [expr {round(($x0 + $x1) / 2 * $unit)}]
        set cy [expr {round(($y0 + $y1) / 2 * $unit)}]
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getType] ne "CORE"} continue
            if {[$inst getPlacementStatus] ne "PLACED"} continue
            if {[lsearch -exact $moved $inst] >= 0} continue
            set box [$inst getBBox]
            set dx [expr {max([$box xMin] - $cx, $cx - [$box xMax], 0)}]
            set dy [expr {max([$box yMin] - $cy, $cy - [$box yMax], 0)}]
            if {$dx > $reach || $dy > $reach} continue
            set step [expr {([$box xMin] + [$box xMax]) / 2 >= $cx ? $reach : -$reach}]
            $inst setLocation [expr {[$box xMin] + $step}] [$box yMin]
            lappend moved $inst
        }
    }
    return $moved
}

# Markers in a router report
proc marker_count {report} {
    set file [open $report]
    set count [regexp -all {bbox = } [read $file]]
    close $file
    return $count
}

# The cells beside each marker of the report move away from it, and their
# nets and the marker's nets are routed again. Later passes are capped,
# because passes on a few stubborn markers took a minute each without
# mending them. Returns the count of nets routed again.
proc mend_markers {report output label} {
    set pins_before [net_pins]
    global_route -start_incremental
    set moved [move_marker_cells $report 4.0]
    legalize
    set rerouted [destroy_marker_wires $report]
    incr rerouted [destroy_changed_wires $pins_before [net_pins]]
    global_route -end_incremental
    puts "$label: [llength $moved] cells moved, $rerouted nets of router markers routed again"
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
