# ============================================================================
# route_antenna.tcl : diodes for the nets that break the antenna rule after
# routing, with every other cell held in place
# ============================================================================

source flow/bodrum/settings.tcl
source flow/common/session.tcl
source flow/bodrum/views.tcl
source flow/bodrum/eco.tcl
set start [clock milliseconds]

# The stage runs after each round of repair (route_repair.tcl), since the
# second round's reroute left 13 nets over the rule on the top of commit
# a417a83. ROUTE_INPUT and ROUTE_OUTPUT name its databases, relative to the
# build folder.
set source   [expr {[info exists ::env(ROUTE_INPUT)] ? $::env(ROUTE_INPUT) : "route_repair.odb"}]
set result   [expr {[info exists ::env(ROUTE_OUTPUT)] ? $::env(ROUTE_OUTPUT) : "route_antenna.odb"}]
set ::clock_tree_built 1
open_top_stage $build_dir/$source
set_thread_count $route_threads
set reports $build_dir/reports

# Rounds of repair and routing, each only while nets break the rule
set antenna_rounds 3

# Repair at global routing judges the guides, and the routed wires of about
# a hundred nets then break the rule (98 on the top of commit 2a74a26).
# Diodes placed after routing once tore up their nets, and the reroute
# started at 10,223 markers. Here every placed cell is locked, so that
# legalization seats only the new diodes in free sites, and only the nets
# that gained a diode are routed again: on that top, 274 diodes on 211 nets
# started the router at 3,535 markers and left 5 after 20 passes.

# Signal nets with pins and no wires, which detailed routing will route
proc unrouted_nets {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} { incr count }
    }
    return $count
}

# Markers in the router's report
proc marker_count {report} {
    set file [open $report]
    set count [regexp -all {bbox = } [read $file]]
    close $file
    return $count
}

# The router stopped at 5 markers on the diodes' nets in the first trial.
# Markers that remain are mended as in route_markers.tcl: the cells beside
# them move, and their nets are routed again.
set route_options [list -output_drc $reports/route_antenna_drc.rpt -droute_end_iter 20 -verbose 1]
proc mend_markers {} {
    set report $::reports/route_antenna_drc.rpt
    set markers [marker_count $report]
    puts "route antenna: $markers router markers"
    if {!$markers} return
    set pins_before [net_pins]
    global_route -start_incremental
    set moved [move_marker_cells $report 4.0]
    set_cell_padding
    detailed_placement
    clear_cell_padding
    check_placement -verbose
    set rerouted [destroy_marker_wires $report]
    incr rerouted [destroy_changed_wires $pins_before [net_pins]]
    global_route -end_incremental
    puts "route antenna: [llength $moved] cells moved, $rerouted nets of router markers routed again"
    if {$rerouted} { detailed_route {*}$::route_options }
    puts "route antenna: [marker_count $report] router markers after mending"
}

set open [check_antennas -report_file $reports/antenna_route_0.rpt]
puts "route antenna: $open nets over the rule after routing"

# The repair takes the routed wires as its source, and then runs one
# iteration (GRT-0121); it takes the wires off the nets that it mends. A
# round that leaves nets over the rule is followed by another.
set round 0
while {$open && $round < $antenna_rounds} {
    incr round
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set pins_before [net_pins]
    global_route -start_incremental
    repair_antennas $diode_master -iterations 1 -ratio_margin $antenna_margin
    set_cell_padding
    detailed_placement
    clear_cell_padding
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement -verbose
    set moved [destroy_changed_wires $pins_before [net_pins]]
    global_route -end_incremental
    set unrouted [unrouted_nets]
    puts "route antenna: round $round, $unrouted nets to route ($moved with wires taken off here)"
    if {$unrouted} {
        detailed_route {*}$route_options
        mend_markers
    }
    set open [check_antennas -report_file $reports/antenna_route_$round.rpt]
    puts "route antenna: round $round leaves $open nets over the rule"
}

close_stage $build_dir/$result
puts "route antenna: [stage_time $start]"
