# ============================================================================
# chains.tcl : top-level scan chains by clock domain
# ============================================================================

# Expects scan_domains, scan_band, scan_buffer and scan_no_end from the
# settings, and the procedures of flow/common/scan.tcl.

# The SRAMs and sectors carry register timing checks, so the timer lists
# them among the registers; only standard cells are scan flops.
proc standard_cells {cells} {
    set found {}
    foreach cell $cells {
        set inst [sta::sta_to_db_inst $cell]
        if {[[$inst getMaster] getType] eq "CORE"} { lappend found $inst }
    }
    return $found
}

# Replaces the shared version, which would swap the macros too.
proc scan_registers {} {
    return [standard_cells [all_registers -edge_triggered -cells]]
}

proc domain_flops {clock} {
    return [standard_cells [all_registers -edge_triggered -rise_clock $clock -cells]]
}

# A synchronizer stage at the end of a chain would drive the scan output
# beside its next stage, so the nearest other flop takes the end.
proc clear_chain_end {members} {
    set last [expr {[llength $members] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
        if {![string match $::scan_no_end [[lindex $members $index] getName]]} break
    }
    if {$index < 0} { error "scan: every flop of a chain is a synchronizer stage" }
    set end [lindex $members $index]
    return [concat [lreplace $members $index $index] [list $end]]
}

proc stitch_chain {chain members} {
    set block   [ord::get_db_block]
    set scan_in  [$block findBTerm "$::scan_in_port\[$chain\]"]
    set scan_out [$block findBTerm "$::scan_out_port\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} { error "scan: no ports for chain $chain" }

    set source [$scan_in getNet]
    foreach inst $members {
        set scd [$inst findITerm SCD]
        $scd disconnect
        $scd connect $source
        set source [scan_output_net $inst]
    }

    # The port gets a net of its own behind a buffer beside the last flop,
    # because the last Q may already drive another port. The RTL's tie to the
    # port goes, or its net would keep the port's name and a second driver.
    set old [$scan_out getNet]
    $scan_out disconnect
    if {$old ne "NULL"} { remove_dead_drivers $old }
    set net  [odb::dbNet_create $block "scan_chain_${chain}_out"]
    set last [lindex $members end]
    set tap  [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_buffer] "scan_chain_${chain}_out_buffer"]
    $tap setLocation {*}[$last getLocation]
    $tap setPlacementStatus PLACED
    [$tap findITerm A] connect $source
    [$tap findITerm X] connect $net
    $scan_out connect $net
    puts "scan: chain $chain has [llength $members] flops, ending at [$last getName]"
}

# Every edge-triggered register belongs to exactly one domain's chains.
proc stitch_domains {} {
    set total 0
    foreach {clock first count} $::scan_domains {
        set flops [domain_flops $clock]
        foreach inst $flops {
            if {![is_scan_master [$inst getMaster]]} { error "scan: [$inst getName] is no scan flop" }
            if {[info exists seen([$inst getName])]} { error "scan: [$inst getName] is clocked by two domains" }
            set seen([$inst getName]) $clock
        }
        set chain $first
        foreach members [scan_chain_order $flops $count $::scan_band] {
            stitch_chain $chain [clear_chain_end $members]
            incr chain
        }
        incr total [llength $flops]
    }
    set registers [llength [scan_registers]]
    if {$total != $registers} { error "scan: $total flops in chains, $registers registers in the design" }
    scan_remove_dangling_ties
}
