# ============================================================================
# report.tcl : top-level placed timing, utilization and layout picture
# ============================================================================

source flow/bodrum/settings.tcl
source flow/common/session.tcl
source flow/bodrum/views.tcl
source flow/bodrum/corners.tcl

# Placed stages are judged on placement estimates with ideal clocks, routed
# ones on the slow corner's extraction with the built tree.
set stage  [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
set routed [expr {$stage in {route final}}]
if {$routed} { set ::clock_tree_built 1 }
open_top_stage $build_dir/$stage.odb
set reports $build_dir/reports
file mkdir $reports
# Extraction fills the database, not the timer: the parasitics are written
# and read back.
if {$routed} {
    set slow_spef $reports/${stage}_[lindex [dict keys $corners] 0].spef
    extract_corner [lindex [dict keys $corners] 0]
    write_spef $slow_spef
    read_spef -corner [lindex [dict keys $corners] 0] $slow_spef
    constrain_on_parasitics {read_spef -corner [lindex [dict keys $corners] 0] $slow_spef}
} else {
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

# Setup binds at the slow corner; the sectors count by their Liberty views.
set slow [lindex [dict keys $corners] 0]
set fast [lindex [dict keys $corners] 1]
set summary [open $reports/${stage}_summary.txt w]
puts $summary [format "setup WNS %.3f ns, TNS %.3f ns (worst corner)" [sta::worst_slack -max] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "hold  WNS %.3f ns, TNS %.3f ns (%s)" [sta::worst_slack -min] [sta::time_sta_ui [sta::total_negative_slack_cmd min]] \
    [expr {$routed ? "built tree, slow-corner extraction" : "ideal clocks"}]]

report_checks -path_delay max -scenes $slow -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $reports/${stage}_setup.rpt
report_checks -path_delay max -scenes $slow -group_path_count 200 -format end -digits 3 > $reports/${stage}_setup_ends.rpt
report_checks -path_delay min -scenes $fast -group_path_count 10 -digits 3 > $reports/${stage}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
check_setup -verbose > $reports/${stage}_check_setup.rpt

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# The top's own cells: every standard cell, taps and fill left out
set block [ord::get_db_block]
set unit  [[ord::get_db] getDbuPerMicron]
set cells 0
set taps  0
set area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP"} { incr taps; continue }
    if {[$master getType] ne "CORE"} continue
    incr cells
    set area [expr {$area + [instance_area $inst]}]
}
set die [$block getDieArea]
puts $summary [format "die %.2f x %.2f um" [expr {double([$die dx]) / $unit}] [expr {double([$die dy]) / $unit}]]
puts $summary [format "top cells %d (%.0f um2), taps %d" $cells $area $taps]
close $summary
puts [exec cat $reports/${stage}_summary.txt]

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# Supply nets hidden, so that cells and macros show
save_image -resolution 2.5 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $reports/$stage.png

# ----------------------------------------------------------------------------
# Supply feed points
# ----------------------------------------------------------------------------

# The supplies enter at the met5 strap ends on the west and east edges, one
# point a strap end, for the IR analysis.
set die_right [$die xMax]
set feeds [open $reports/power_sources.toml w]
foreach name [list $power_net $ground_net] {
    set points {}
    foreach swire [[$block findNet $name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "met5"} continue
            set y [expr {([$wire yMin] + [$wire yMax]) / 2.0 / $unit}]
            if {[$wire xMin] == 0} { lappend points [format {["met5", %.2f, %.2f]} 1.0 $y] }
            if {[$wire xMax] == $die_right} { lappend points [format {["met5", %.2f, %.2f]} [expr {$die_right / double($unit) - 1.0}] $y] }
        }
    }
    puts $feeds "sources.$name = \[[join $points {, }]\]"
    puts "report: [llength $points] feed points on $name"
}
close $feeds
