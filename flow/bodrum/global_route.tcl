# ============================================================================
# global_route.tcl : top-level global routing, repair and antennas
# ============================================================================

source flow/bodrum/settings.tcl
source flow/common/session.tcl
source flow/bodrum/views.tcl
source flow/bodrum/corners.tcl
set start [clock milliseconds]

set ::clock_tree_built 1
open_top_stage $build_dir/cts.odb
set_corner_rc
set reports $build_dir/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Track reserve
# ----------------------------------------------------------------------------

# Set here and not before placement, because the placer would read it as
# cell inflation.
dict for {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

# met5 is left to the grid over the partitions, so no top signal crosses
# one there.
set unit [[ord::get_db] getDbuPerMicron]
foreach inst [instances_of $sector_master] {
    set box [$inst getBBox]
    set region [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $unit}}]
    set_global_routing_region_adjustment $region -layer met5 -adjustment 1.0
}

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

# Overflow stops the stage, and the congestion report shows where.
pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
constrain_on_parasitics {estimate_parasitics -global_routing}
slack_summary "global route"

# ----------------------------------------------------------------------------
# Repair on routed estimates
# ----------------------------------------------------------------------------

# Buffers stay: removing one during incremental routing stopped the stage
# on an edge usage underflow (GRT-0228).
set_cell_padding
global_route -start_incremental
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt
estimate_parasitics -global_routing
slack_summary "repaired"

# The jumpers come after the repair, and the whole top is routed again
# before them. With the jumpers placed first, the incremental route after the
# repair of the top of 799599c sent one changed net (net3661, in the map
# strip by the west edge) round a detour to x = 710 um, and setup at ss read
# -1.173 ns; the detailed route followed it. With the jumpers after the
# repair it read -0.144 ns, -0.149 ns once routed again, and the net kept
# within 100 um of its pins (route record, section 15). A new route drops
# jumpers, so they follow it.
global_route -congestion_iterations 50 -congestion_report_file $reports/congestion_again.rpt -verbose
estimate_parasitics -global_routing
slack_summary "routed again"

# ----------------------------------------------------------------------------
# Jumpers
# ----------------------------------------------------------------------------

# The macro LEF copies state a gate area on every input, so nets into the
# SRAMs and sectors are judged here as in the GDS. Jumpers to a higher layer
# load no net: diodes alone came to over 1,600 and cost the slow corner
# 0.76 ns on the nets that they guarded.
repair_antennas $diode_master -iterations 1 -ratio_margin $antenna_margin -jumper_only

# ----------------------------------------------------------------------------
# Diodes
# ----------------------------------------------------------------------------

# No diodes are placed here: the antenna stage after detailed routing
# (route_antenna.tcl) places them on the routed wires. The diode pass that
# stood here rerouted the nets that it changed round the rest, and in the
# full map strip by the west edge it sent net1624 from pins within x = 59
# to 68 um out to x = 718 um (4.4 kOhm, 662 fF extracted), which left 35
# pins over the slew limit at ss in sign-off of the clean-checkout build of
# 12f6181 (route record, section 18).
estimate_parasitics -global_routing
slack_summary "jumpers placed"

# ----------------------------------------------------------------------------
# Detours
# ----------------------------------------------------------------------------

# Nets whose guides reach further than detour_report_reach beyond the box
# of their pins, longest first: a route sent round a full region shows here
# before detailed routing follows it.
proc report_detours {file reach} {
    set unit [[ord::get_db] getDbuPerMicron]
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        set guide_x {}
        set guide_y {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend guide_x [$box xMin] [$box xMax]
            lappend guide_y [$box yMin] [$box yMax]
        }
        set pin_x {}
        set pin_y {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] placed x y
            if {$placed} { lappend pin_x $x; lappend pin_y $y }
        }
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                set box [$bpin getBBox]
                lappend pin_x [$box xMin]
                lappend pin_y [$box yMin]
            }
        }
        if {![llength $guide_x] || [llength $pin_x] < 2} continue
        set beyond [expr {double([tcl::mathfunc::max {*}$guide_x] - [tcl::mathfunc::min {*}$guide_x]
                               - [tcl::mathfunc::max {*}$pin_x] + [tcl::mathfunc::min {*}$pin_x]
                               + [tcl::mathfunc::max {*}$guide_y] - [tcl::mathfunc::min {*}$guide_y]
                               - [tcl::mathfunc::max {*}$pin_y] + [tcl::mathfunc::min {*}$pin_y]) / $unit}]
        if {$beyond > $reach} { lappend found [list $beyond [$net getName]] }
    }
    set channel [open $file w]
    foreach entry [lsort -real -decreasing -index 0 $found] {
        puts $channel [format "%-24s %7.0f um beyond its pins" [lindex $entry 1] [lindex $entry 0]]
    }
    puts $channel [format "%d nets over %.0f um beyond the box of their pins" [llength $found] $reach]
    close $channel
    puts [format "global route: %d nets over %.0f um beyond the box of their pins (%s)" [llength $found] $reach $file]
}
report_detours $reports/global_route_detours.rpt $detour_report_reach

check_placement -verbose
check_antennas -report_file $reports/antenna_global.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators

close_stage $build_dir/global_route.odb
puts "global_route: [stage_time $start]"
