# ============================================================================
# handoff.tcl : top-level hand-off views of one corner or mode
# ============================================================================

source flow/bodrum/settings.tcl
source flow/common/session.tcl
source flow/bodrum/views.tcl
source flow/bodrum/corners.tcl
set start [clock milliseconds]

set handoff $build_dir/handoff
file mkdir $handoff
set ::clock_tree_built 1

# ----------------------------------------------------------------------------
# Constraints of one mode
# ----------------------------------------------------------------------------

# Written as read by sign-off, with drivers and the reference pins resolved
# on the built tree, so that they stand without the project's scripts.
if {[info exists ::env(MODE)]} {
    set mode $::env(MODE)
    set sdc_file constraints/bodrum_$mode.sdc
    read_views
    read_macro_views
    read_db $build_dir/final.odb
    read_timing
    write_sdc -no_timestamp $handoff/bodrum_$mode.sdc
    puts "handoff $mode: [stage_time $start]"
    exit
}

# ----------------------------------------------------------------------------
# Parasitics and timing view of one corner
# ----------------------------------------------------------------------------

# One corner a session: with several loaded, the fast view takes the slow
# clock-to-output and hides hold misses in the chip.
set corner $::env(CORNER)
set corners [list $corner [dict get $view_corners $corner]]
set bodrum_view 1
read_views
foreach lib [dict get $macro_libs $corner] { read_liberty -corner $corner $lib }
read_db $build_dir/final.odb
read_timing
# No output load in the view, for the reason given in flow/sector/views.tcl
set_load 0 [all_outputs]

# Extraction fills the database, not the timer: read the parasitics back
# before the view is written (as the sector's views do).
extract_corner $corner
write_spef $handoff/bodrum_$corner.spef
read_spef -corner $corner $handoff/bodrum_$corner.spef
puts [format "handoff %s: setup %.3f ns, hold %.3f ns" $corner [corner_slack $corner max] [corner_slack $corner min]]
write_timing_model -library_name bodrum_$corner -cell_name bodrum $handoff/bodrum_$corner.lib

# ----------------------------------------------------------------------------
# Abstract and netlist
# ----------------------------------------------------------------------------

if {$corner eq "ss_100C_1v60"} {
    write_abstract_lef -bloat_occupied_layers $handoff/bodrum.lef
    write_verilog -remove_cells [list {*}$fill_masters $tap_master] $handoff/bodrum.v
}
puts "handoff $corner: [stage_time $start]"
