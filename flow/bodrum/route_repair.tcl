# ============================================================================
# route_repair.tcl : top-level repair on extracted parasitics after routing
# ============================================================================

source flow/bodrum/settings.tcl
source flow/common/session.tcl
source flow/bodrum/views.tcl
source flow/bodrum/corners.tcl
set start [clock milliseconds]

set ::clock_tree_built 1
open_top_stage $build_dir/route.odb
set_thread_count $route_threads
set block [ord::get_db_block]
set reports $build_dir/reports

# Pins of every signal net before the repair, to find the nets that change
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

# Parasitics from a sign-off run of the routed top, one file a corner, when
# one is named (SIGNOFF_PARASITICS): the repair then sees sign-off's slack.
# Without it, the slow corner's extraction serves both corners, which read
# 0.47 ns more setup slack on an SRAM read path than sign-off did.
if {[info exists ::env(SIGNOFF_PARASITICS)]} {
    foreach corner [dict keys $corners] {
        read_spef -corner $corner $::env(SIGNOFF_PARASITICS)/$corner.spef
    }
} else {
    extract_corner [lindex [dict keys $corners] 0]
}
slack_summary "routed"
set before [net_pins]
global_route -start_incremental

# ----------------------------------------------------------------------------
# Fabric clock leaves
# ----------------------------------------------------------------------------

# At two leaves of 42 sinks each, the fabric clock pins reached 178 ps of
# slew at the typical corner, over the 150 ps limit. Each leaf's sinks are
# split by x, and the eastern half gets a buffer of its own off the port.
set fabric_net [$block findNet $fabric_clock_port]
set buffer_master [[ord::get_db] findMaster $cts_root_buffer]
set leaf_buffers [lmap iterm [$fabric_net getITerms] {$iterm getInst}]
foreach leaf_buffer $leaf_buffers {
    if {![string match clkbuf_leaf_*_$fabric_clock_port [$leaf_buffer getName]]} continue
    set leaf_net [[$leaf_buffer findITerm X] getNet]
    set sinks {}
    foreach iterm [$leaf_net getITerms] {
        if {[$iterm isInputSignal]} { lappend sinks $iterm }
    }
    set sinks [lsort -command {apply {{a b} {
        expr {[lindex [$a getAvgXY] 1] < [lindex [$b getAvgXY] 1] ? -1 : 1}
    }}} $sinks]
    set east [lrange $sinks [expr {[llength $sinks] / 2}] end]
    set name "[$leaf_buffer getName]_east"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block clknet_[string range $name 7 end]]
    $net setSigType CLOCK
    set sum_x 0
    set sum_y 0
    foreach iterm $east {
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
        $iterm disconnect
        $iterm connect $net
    }
    $buffer setLocation [expr {$sum_x / [llength $east]}] [expr {$sum_y / [llength $east]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $fabric_net
    [$buffer findITerm X] connect $net
    puts "route repair: [llength $east] of [llength $sinks] sinks of [$leaf_buffer getName] on $name"
}
global_connect

# ----------------------------------------------------------------------------
# Electrical, setup and hold repair
# ----------------------------------------------------------------------------

repair_design -slew_margin $slew_margin -cap_margin $cap_margin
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
set after   [net_pins]
set changed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr changed
}
puts "route repair: $changed nets routed again"

global_route -end_incremental -congestion_report_file $reports/congestion_route_repair.rpt

# On the routed top at the 668.84 um sector, the router refused 14 nets
# that the repair had not touched and whose stored wires are orthogonal
# ("Unsupported non-orthogonal wire", DRT-1010, from a pin to the next
# path). Those nets lose their wires, get new guides and are routed again.
set route_options [list -output_drc $reports/route_repair_drc.rpt -verbose 1]
if {[catch {tee -variable route_log [concat detailed_route $route_options]} failure]} {
    set refused {}
    foreach {match name} [regexp -all -inline -line {DRT-1010\].* on net (\S+)$} $route_log] {
        lappend refused $name
    }
    set refused [lsort -unique $refused]
    puts "route repair: detailed routing stopped ($failure); [llength $refused] nets refused: [join $refused {, }]"
    if {[llength $refused] == 0} { error "route repair: detailed routing failed: $failure" }
    global_route -start_incremental
    foreach name $refused {
        set net [$block findNet $name]
        if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
        if {$net eq "NULL"} { error "route repair: no net $name" }
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental -congestion_report_file $reports/congestion_route_repair.rpt
    detailed_route {*}$route_options
}

# The last antenna violations are mended with a diode and one more pass.
if {[check_antennas -report_file $reports/antenna_route_repair.rpt] > 0} {
    repair_antennas $diode_master -iterations 1 -ratio_margin $antenna_margin
    detailed_route -output_drc $reports/route_repair_drc.rpt -verbose 1
}
check_antennas -report_file $reports/antenna_route_repair.rpt

close_stage $build_dir/route_repair.odb
puts "route repair: [stage_time $start]"
