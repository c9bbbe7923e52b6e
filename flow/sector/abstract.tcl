# ============================================================================
# abstract.tcl : sector LEF abstract and timing view of one corner
# ============================================================================

source flow/sector/settings.tcl
source flow/common/session.tcl

# One corner a session: with several loaded, the fast view takes the slow
# clock-to-output and hides hold misses at the top.
set corner $::env(CORNER)
set corners [list $corner [dict get $abstract_corners $corner]]
set sector_abstract 1
set sdc_file $report_sdc
open_stage $build_dir/place.odb
# No output load in the view, for the reason given in flow/sector/views.tcl
set_load 0 [all_outputs]
estimate_parasitics -placement

set views $build_dir/abstract
file mkdir $views
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
if {$corner eq [lindex [dict keys $abstract_corners] 0]} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
