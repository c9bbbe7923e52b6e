# ============================================================================
# finish.tcl : sector fill cells and final database
# ============================================================================

source flow/sector/settings.tcl
source flow/common/session.tcl
source flow/common/scan.tcl
set start [clock milliseconds]

set ::clock_tree_built 1
open_stage $build_dir/route.odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Scan outputs
# ----------------------------------------------------------------------------

# The RTL ties each scan output low through a buffer. The stitch moves the
# port onto its chain, so the tie and the buffer are left driving a net that
# still has the port's name, which the netlist would give a second driver.
foreach port [get_ports $scan_out_port*] {
    set net [$block findNet [get_full_name $port]]
    if {$net ne "NULL"} { remove_dead_drivers $net }
}

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------

filler_placement $fill_masters
check_placement -verbose

global_connect
check_supplies

# The DEF is written from the database before any extraction, which would
# drop the router's patches.
close_stage $build_dir/final.odb
write_def $build_dir/final.def
puts "finish: [stage_time $start]"
