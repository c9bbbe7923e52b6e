# ============================================================================
# report.tcl : sector placed timing, utilization and layout picture
# ============================================================================

source flow/sector/settings.tcl
source flow/common/session.tcl
source flow/common/corners.tcl

set stage    [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
set sdc_file $report_sdc
set ::clock_tree_built [expr {$stage ni {place repair place_global}}]
open_stage $build_dir/$stage.odb

# Routed figures rest on the extracted views, the others on estimates.
if {$stage eq "final"} {
    foreach corner [dict keys $corners] {
        read_spef -corner $corner $build_dir/views/${design}_$corner.spef
    }
} else {
    estimate_parasitics -placement
}
set reports  $build_dir/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

set slow [lindex [dict keys $corners] 0]
set fast [lindex [dict keys $corners] 1]
proc slack_line {kind corner side} {
    set worst [corner_slack $corner $side]
    set total [corner_tns $corner $side]
    return [format "%-6s %-14s WNS %8.3f ns  TNS %10.3f ns" $kind $corner $worst $total]
}
set summary [open $reports/${stage}_summary.txt w]
puts $summary [slack_line setup $slow max]
puts $summary [slack_line hold $slow min]
puts $summary [slack_line hold $fast min]

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set unit  [[ord::get_db] getDbuPerMicron]
set core  [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $unit / $unit}]
set cells 0
set area  0.0
foreach inst [$block getInsts] {
    incr cells
    set area [expr {$area + [instance_area $inst]}]
}
set die [$block getDieArea]
puts $summary [format "die %.2f x %.2f um" [expr {double([$die dx]) / $unit}] [expr {double([$die dy]) / $unit}]]
puts $summary [format "instances %d, area %.0f um2, utilization %.1f %%" $cells $area [expr {100 * $area / $core_area}]]
close $summary
puts [exec cat $reports/${stage}_summary.txt]

report_checks -path_delay max -scenes $slow -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $reports/${stage}_setup.rpt
report_checks -path_delay min -scenes $fast -group_path_count 10 -digits 3 > $reports/${stage}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
check_setup -verbose > $reports/${stage}_check_setup.rpt

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# Supply nets would cover the cells at this scale.
save_image -resolution 1.5 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $reports/$stage.png
