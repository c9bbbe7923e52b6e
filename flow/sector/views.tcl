# ============================================================================
# views.tcl : sector hand-off views of one corner, routed
# ============================================================================

source flow/sector/settings.tcl
source flow/common/session.tcl
source flow/common/corners.tcl
set start [clock milliseconds]

# One corner a session: with several loaded, the fast view takes the slow
# clock-to-output and hides hold misses at the top.
set corner   $::env(CORNER)
set corners  [list $corner [dict get $abstract_corners $corner]]
set views    $build_dir/views
file mkdir $views

# Views are written without port drivers and output loads, which
# write_timing_model would count into every arc. With the constraints' 10 fF
# on each output left in, every clock-to-output and feedthrough arc read
# +20 to +42 ps against the routed layout at ss and +9 to +17.5 ps at ff
# once the top added its own load (make views-check, runs/views_check.rst).
set sector_abstract 1
set ::clock_tree_built 1
set sdc_file $report_sdc
open_stage $build_dir/final.odb
set_load 0 [all_outputs]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Extraction fills the database, not the timer: the view is timed on the
# parasitics only once they are read back. Without it every view left out
# the sector's wires (setup 0.226 ns at ss against sign-off's 0.145 ns on
# the clean-checkout build of 6f85a05).
extract_corner $corner
write_spef $views/${design}_$corner.spef
read_spef -corner $corner $views/${design}_$corner.spef
puts [format "views %s: setup %.3f ns, hold %.3f ns" $corner [corner_slack $corner max] [corner_slack $corner min]]

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib

if {$corner eq [lindex [dict keys $abstract_corners] 0]} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    write_verilog $views/$design.v
    write_sdc -no_timestamp $views/${design}_func.sdc
}
puts "views $corner: [stage_time $start]"
