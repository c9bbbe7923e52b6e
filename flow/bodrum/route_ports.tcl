# ============================================================================
# route_ports.tcl : buffers between input ports and logic, routed top
# ============================================================================

source flow/bodrum/settings.tcl
source flow/common/session.tcl
source flow/bodrum/views.tcl
source flow/bodrum/eco.tcl
set start [clock milliseconds]

set ::clock_tree_built 1
open_top_stage $build_dir/route_antenna.odb
set_thread_count $route_threads
set block [ord::get_db_block]
set reports $build_dir/reports

# repair.tcl puts the fabric reset synchronizer straight on hresetn, since a
# repeater at the pin cost it 0.28 ns of its bound at ss. Sign-off wants a
# buffer at each port that switches (top sign-off of commit 2a74a26:
# "hresetn meets logic with no buffer or pad"). Each such load gets a
# buffer of its own beside it, so that the pin's wire ends on a buffer and
# the register keeps its short path.
# Buffers, and antenna diodes, which are no logic
proc passes {inst} {
    return [regexp {__(buf|clkbuf|dlygate|dlymetal|diode)} [[$inst getMaster] getName]]
}

set buffer_master [[ord::get_db] findMaster $port_buffer]
set added {}
set pins_before [net_pins]
global_route -start_incremental
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![[$inst getMaster] isCore] || [passes $inst]} continue
        set name "port_buffer_[llength $added]"
        set buffer [odb::dbInst_create $block $buffer_master $name]
        set load_net [odb::dbNet_create $block ${name}_net]
        $iterm disconnect
        $iterm connect $load_net
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $load_net
        set box [$inst getBBox]
        $buffer setLocation [$box xMax] [$box yMin]
        $buffer setPlacementStatus PLACED
        lappend added $buffer
        puts "route ports: [$bterm getName] reaches [$inst getName]/[[$iterm getMTerm] getName]; $name beside it"
    }
}
global_connect

# Only the new buffers move in legalization
legalize [lock_placed $added]

set changed [destroy_changed_wires $pins_before [net_pins]]
global_route -end_incremental
puts "route ports: [llength $added] buffers, $changed nets routed again"
if {[llength $added]} {
    detailed_route -output_drc $reports/route_ports_drc.rpt -droute_end_iter 20 -verbose 1
}

close_stage $build_dir/route_ports.odb
puts "route ports: [stage_time $start]"
