# ============================================================================
# route_repair.tcl : top-level repair on extracted parasitics after routing
# ============================================================================

source flow/bodrum/settings.tcl
source flow/common/session.tcl
source flow/bodrum/views.tcl
source flow/bodrum/corners.tcl
source flow/bodrum/eco.tcl
set start [clock milliseconds]

# The repair runs in two rounds. The first reads the routed top with the
# router's markers mended; the second reads the first round's routed result
# with its antenna diodes, on parasitics extracted from it, since the nets
# that the first round changed were timed on estimates: on the top of commit
# 2a74a26 sign-off then found 30 to 47 hold misses (worst -0.459 ns) and a
# 518 fF net that the first round had not seen. ROUTE_INPUT,
# ROUTE_PARASITICS and ROUTE_OUTPUT name the databases and the parasitics
# folder, relative to the build folder.
set source   [expr {[info exists ::env(ROUTE_INPUT)] ? $::env(ROUTE_INPUT) : "route_markers.odb"}]
set folder   [expr {[info exists ::env(ROUTE_PARASITICS)] ? $::env(ROUTE_PARASITICS) : "route_parasitics"}]
set result   [expr {[info exists ::env(ROUTE_OUTPUT)] ? $::env(ROUTE_OUTPUT) : "route_edit.odb"}]

# Every corner that sign-off times, so that hold is repaired at tt as well
set corners $view_corners
set ::clock_tree_built 1
open_top_stage $build_dir/$source
set_thread_count $route_threads
set block [ord::get_db_block]
set reports $build_dir/reports

# Parasitics of each corner, extracted with its own rules as sign-off does
# (route_extract.tcl). A single slow extraction for both corners read
# 0.53 ns more setup slack on an SRAM read path than sign-off; these read
# sign-off's figures on the same routed top.
read_corner_parasitics $build_dir/$folder
slack_summary "routed"
set pins_before [net_pins]
global_route -start_incremental

# ----------------------------------------------------------------------------
# Clock nets over the slew limit
# ----------------------------------------------------------------------------

# Register, gate and macro clock pins of one net. Tree buffers, the tree
# builder's dummy loads and antenna diodes are left out.
proc clock_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match clkload* [$inst getName]]} continue
        if {[regexp {clkbuf|clkinv|diode} [[$inst getMaster] getName]]} continue
        lappend sinks $iterm
    }
    return $sinks
}

# Worst slew at those pins, at one corner
proc sink_slew {net corner} {
    set worst 0.0
    foreach iterm [clock_sinks $net] {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        sta::redirect_string_begin
        report_slews -scenes $corner -digits 4 $pin
        set text [sta::redirect_string_end]
        foreach value [regexp -all -inline {\d+\.\d+} $text] {
            set worst [expr {max($worst, $value)}]
        }
    }
    return $worst
}

# Routed clock wires came out longer than the tree builder's estimates, and
# 10 clock_core pins and the fabric leaves reached 178 to 204 ps at the
# typical corner, over the 150 ps limit. The sinks of each such net are
# sorted by y, and the upper half gets a buffer of its own beside the net's
# driver, fed from the driver's input. The buffer stands beside the driver,
# not among its sinks, so that the driver's input net gains no wire: placed
# at its sinks, the buffer of a single register 520 um from its leaf driver
# hung 600 um of wire on the level-3 net above (584 fF, 0.88 ns of slew at
# ss), which made that whole subtree 1.5 ns late at sign-off (commit
# 2a74a26).
set buffer_master [[ord::get_db] findMaster $cts_root_buffer]
set split_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} continue
    set slew [sink_slew $net $clock_slew_corner]
    if {$slew > $clock_slew_target} { lappend split_nets [list $net $driver $slew] }
}
foreach entry $split_nets {
    lassign $entry net driver slew
    set leaf_buffer [$driver getInst]
    set input_net [[$leaf_buffer findITerm A] getNet]
    set sinks [lsort -command {apply {{a b} {
        expr {[lindex [$a getAvgXY] 1] < [lindex [$b getAvgXY] 1] ? -1 : 1}
    }}} [clock_sinks $net]]
    set east [lrange $sinks [expr {[llength $sinks] / 2}] end]
    # A net split in the first round may be split again in the second, so
    # the name takes a count once the plain one is taken.
    set name "[$leaf_buffer getName]_east"
    for {set count 2} {[$block findInst $name] ne "NULL"} {incr count} {
        set name "[$leaf_buffer getName]_east_$count"
    }
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set east_net [odb::dbNet_create $block clknet_[string range $name 7 end]]
    $east_net setSigType CLOCK
    foreach iterm $east {
        $iterm disconnect
        $iterm connect $east_net
    }
    set box [$leaf_buffer getBBox]
    $buffer setLocation [$box xMax] [$box yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm X] connect $east_net
    puts [format "route repair: %s at %.0f ps, %d of %d sinks on %s" [$net getName] [expr {1000 * $slew}] \
        [llength $east] [llength $sinks] $name]
}
global_connect

# ----------------------------------------------------------------------------
# Electrical, setup and hold repair
# ----------------------------------------------------------------------------

repair_design -slew_margin $routed_slew_margin -cap_margin $routed_cap_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
slack_summary "repaired"

# Legalization moves the new and resized cells and, where they collide,
# their neighbours. With the other cells locked it failed to seat 18 of the
# new ones (DPL-0033).
set_cell_padding
detailed_placement
clear_cell_padding
check_placement -verbose

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

# Every net whose pins changed or moved loses its wires and is routed again.
set changed [destroy_changed_wires $pins_before [net_pins]]
global_route -end_incremental -congestion_report_file $reports/congestion_route_repair.rpt
puts "route repair: $changed nets routed again"

close_stage $build_dir/$result
puts "route repair: [stage_time $start]"
