# ============================================================================
# finish.tcl : sector fill cells and final database
# ============================================================================

source flow/sector/settings.tcl
source flow/common/session.tcl
set start [clock milliseconds]

set ::clock_tree_built 1
open_stage $build_dir/route.odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Scan outputs
# ----------------------------------------------------------------------------

# Removes a net that drives nothing, with the buffer or tie that drives it
# alone, and so on back along a chain of such cells.
proc remove_dead_drivers {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver ""
        set diodes {}
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$master getName] eq $::diode_master} {
                lappend diodes [$iterm getInst]
                continue
            }
            if {[$iterm isInputSignal]} { return }
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || [[$driver getMaster] isSequential]} { return }
        set inputs {}
        foreach iterm [$driver getITerms] {
            set other [$iterm getNet]
            if {$other eq "NULL" || $other eq $net} continue
            if {[$iterm isOutputSignal]} { return }
            if {[$iterm isInputSignal]} { lappend inputs $other }
        }
        if {[llength $inputs] > 1} { return }
        # Antenna diodes on such a net protect nothing once it is gone
        foreach diode $diodes {
            odb::dbInst_destroy $diode
        }
        puts "finish: removed [$driver getName], which drove [$net getName] alone"
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net [expr {[llength $inputs] ? [lindex $inputs 0] : "NULL"}]
    }
}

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
