# ============================================================================
# route_antenna.tcl : diodes on the routed top, other cells held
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
set source [stage_setting ROUTE_INPUT route_repair.odb]
set result [stage_setting ROUTE_OUTPUT route_antenna.odb]
set ::clock_tree_built 1
open_top_stage $build_dir/$source
set_thread_count $route_threads
set reports $build_dir/reports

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

# ----------------------------------------------------------------------------
# Diodes
# ----------------------------------------------------------------------------

# Repair at global routing judges the guides, and the routed wires of about
# a hundred nets then break the rule (98 on the top of commit 2a74a26).
# Diodes placed after routing once tore up their nets, and the reroute
# started at 10,223 markers. Here every placed cell is locked, so that
# legalization seats only the new diodes, and only the nets that gained a
# diode are routed again: on that top, 274 diodes on 211 nets started the
# router at 3,535 markers and left 5 after 20 passes, which are mended as
# in route_markers.tcl.
set antenna_rounds 3
set markers $reports/route_antenna_drc.rpt
set open [check_antennas -report_file $reports/antenna_route_0.rpt]
puts "route antenna: $open nets over the rule after routing"

# The repair takes the routed wires as its source, and then runs one
# iteration (GRT-0121); it takes the wires off the nets that it mends. A
# round that leaves nets over the rule is followed by another.
set round 0
while {$open && $round < $antenna_rounds} {
    incr round
    set locked [lock_placed]
    set pins_before [net_pins]
    global_route -start_incremental
    repair_antennas $diode_master -iterations 1 -ratio_margin $antenna_margin
    legalize $locked
    set moved [destroy_changed_wires $pins_before [net_pins]]
    global_route -end_incremental
    set unrouted [unrouted_nets]
    puts "route antenna: round $round, $unrouted nets to route ($moved with wires taken off here)"
    if {$unrouted} {
        detailed_route -output_drc $markers -droute_end_iter 20 -verbose 1
        puts "route antenna: [marker_count $markers] router markers"
        if {[marker_count $markers]} {
            mend_markers $markers $markers "route antenna"
            puts "route antenna: [marker_count $markers] router markers after mending"
        }
    }
    set open [check_antennas -report_file $reports/antenna_route_$round.rpt]
    puts "route antenna: round $round leaves $open nets over the rule"
}

close_stage $build_dir/$result
puts "route antenna: [stage_time $start]"
