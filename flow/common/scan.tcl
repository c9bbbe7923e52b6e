# ============================================================================
# scan.tcl : scan flop swap and placement-ordered chain stitching
# ============================================================================

# Expects scan_twin_map, scan_enable_port, scan_in_port, scan_out_port,
# scan_clock and scan_chains from the level's settings file.

proc scan_twin {master_name} {
    return [string map $::scan_twin_map $master_name]
}

proc is_scan_master {master} {
    return [expr {[$master findMTerm SCD] ne "NULL"}]
}

# Edge-triggered registers as odb instances
proc scan_registers {} {
    set found {}
    foreach cell [all_registers -edge_triggered -cells] {
        lappend found [sta::sta_to_db_inst $cell]
    }
    return $found
}

proc scan_master_area {master} {
    set unit [[ord::get_db] getDbuPerMicron]
    return [expr {double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
}

# Area that the swap will add, in square microns
proc scan_area_increase {} {
    set db    [ord::get_db]
    set added 0.0
    foreach inst [scan_registers] {
        set master [$inst getMaster]
        if {[is_scan_master $master]} continue
        set twin [$db findMaster [scan_twin [$master getName]]]
        if {$twin eq "NULL"} {
            error "scan: [$master getName] ([$inst getName]) has no scan twin"
        }
        set added [expr {$added + [scan_master_area $twin] - [scan_master_area $master]}]
    }
    return $added
}

# odb swaps only masters with the same terminals, so each flop is rebuilt
# under its own name with the twin's master and the old connections.
proc scan_replace {inst twin} {
    set block [ord::get_db_block]
    set name  [$inst getName]
    set new   [odb::dbInst_create $block $twin "${name}_scan_twin"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set target [$new findITerm [[$iterm getMTerm] getName]]
        if {$target eq "NULL"} { error "scan: [$twin getName] lacks pin [[$iterm getMTerm] getName]" }
        $target connect $net
    }
    if {[$inst isPlaced]} {
        $new setLocation {*}[$inst getLocation]
        $new setPlacementStatus [$inst getPlacementStatus]
    }
    odb::dbInst_destroy $inst
    $new rename $name
    return $new
}

proc scan_swap {} {
    set db     [ord::get_db]
    set block  [ord::get_db_block]
    set enable [[$block findBTerm $::scan_enable_port] getNet]
    set count  0
    foreach inst [scan_registers] {
        set master [$inst getMaster]
        if {![is_scan_master $master]} {
            set twin [$db findMaster [scan_twin [$master getName]]]
            if {$twin eq "NULL"} { error "scan: [$master getName] ([$inst getName]) has no scan twin" }
            set inst [scan_replace $inst $twin]
            incr count
        }
        [$inst findITerm SCE] connect $enable
    }
    puts "scan: $count flops swapped to scan twins"
    return $count
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# Serpentine through horizontal bands, downwards or upwards
proc scan_band_order {insts band direction} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {int($y / $band)}]
        if {$direction eq "down"} { set row [expr {-$row}] }
        lappend keyed [list $row $x $inst]
    }
    set ordered {}
    set previous ""
    set rows {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        dict lappend rows [lindex $item 0] [lindex $item 2]
    }
    set flip 0
    foreach row [lsort -integer [dict keys $rows]] {
        set members [dict get $rows $row]
        if {$flip} { set members [lreverse $members] }
        lappend ordered {*}$members
        set flip [expr {!$flip}]
    }
    return $ordered
}

# Chains split the flops into equal columns by x; each chain runs down the
# left half of its column and back up the right half, so that both ends lie
# at the north edge beside the scan ports.
proc scan_chain_order {flops chains band} {
    set keyed {}
    foreach inst $flops {
        lappend keyed [list [lindex [$inst getLocation] 0] [$inst getName] $inst]
    }
    set sorted {}
    foreach item [lsort -integer -index 0 [lsort -index 1 $keyed]] { lappend sorted [lindex $item 2] }

    set total [llength $sorted]
    set order {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first  [expr {($total * $chain) / $chains}]
        set last   [expr {($total * ($chain + 1)) / $chains - 1}]
        set column [lrange $sorted $first $last]
        set middle [expr {[llength $column] / 2}]
        set down   [scan_band_order [lrange $column 0 [expr {$middle - 1}]] $band down]
        set up     [scan_band_order [lrange $column $middle end] $band up]
        lappend order [concat $down $up]
    }
    return $order
}

proc scan_output_net {inst} {
    set block [ord::get_db_block]
    set q     [$inst findITerm Q]
    set net   [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $q connect $net
    }
    return $net
}

proc scan_stitch {band buffer_master} {
    set block [ord::get_db_block]
    set db    [ord::get_db]

    # Every register must be a scan flop on the rising scan clock.
    set flops [scan_registers]
    set on_clock [llength [all_registers -edge_triggered -rise_clock $::scan_clock -cells]]
    if {$on_clock != [llength $flops]} {
        error "scan: [llength $flops] flops, but $on_clock on the rising edge of $::scan_clock"
    }
    foreach inst $flops {
        if {![is_scan_master [$inst getMaster]]} { error "scan: [$inst getName] is no scan flop" }
    }

    set buffer [$db findMaster $buffer_master]
    set chain 0
    foreach members [scan_chain_order $flops $::scan_chains $band] {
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
        # because the last Q may already drive another port.
        $scan_out disconnect
        set net  [odb::dbNet_create $block "scan_chain_${chain}_out"]
        set last [lindex $members end]
        set tap  [odb::dbInst_create $block $buffer "scan_chain_${chain}_out_buffer"]
        $tap setLocation {*}[$last getLocation]
        $tap setPlacementStatus PLACED
        [$tap findITerm A] connect $source
        [$tap findITerm X] connect $net
        $scan_out connect $net
        puts "scan: chain $chain has [llength $members] flops"
        incr chain
    }
    scan_remove_dangling_ties
}

# Tie cells left without a load once the scan outputs are rewired
proc scan_remove_dangling_ties {} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        set inputs 0
        set loaded 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { incr inputs }
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL"} {
                if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} { incr loaded }
            }
        }
        if {$inputs > 0 || $loaded > 0 || [[$inst getMaster] getType] ne "CORE"} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] || $net eq "NULL"} continue
            $iterm disconnect
            if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
        }
        puts "scan: removed [$inst getName], a tie without load"
        odb::dbInst_destroy $inst
    }
}

# Removes a net that drives nothing, with the buffer or tie that drives it
# alone, and so on back along a chain of such cells. Antenna diodes on such a
# net protect nothing once it is gone, and go with it. Used where a scan port
# leaves the net that the RTL tied it to.
proc remove_dead_drivers {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver ""
        set diodes {}
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] getName] eq $::diode_master} {
                lappend diodes [$iterm getInst]
                continue
            }
            if {[$iterm isInputSignal]} { return }
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || [[$driver getMaster] isSequential]} { return }
        set inputs {}
        foreach iterm [$driver getITerms] {
            set other [$iterm getNet]
            if {$other eq "NULL" || $other eq $net} continue
            if {[$iterm isOutputSignal]} { return }
            if {[$iterm isInputSignal]} { lappend inputs $other }
        }
        if {[llength $inputs] > 1} { return }
        foreach diode $diodes {
            odb::dbInst_destroy $diode
        }
        puts "scan: removed [$driver getName], which drove [$net getName] alone"
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net [expr {[llength $inputs] ? [lindex $inputs 0] : "NULL"}]
    }
}
