# ============================================================================
# place_global.tcl : top-level global placement and chain stitching
# ============================================================================

source flow/bodrum/settings.tcl
source flow/common/session.tcl
source flow/common/scan.tcl
source flow/bodrum/views.tcl
source flow/bodrum/chains.tcl
set start [clock milliseconds]

open_top_stage $build_dir/scan.odb

# ----------------------------------------------------------------------------
# Topology strip
# ----------------------------------------------------------------------------

# The topology unit keeps to the east strip beside its result pins. Left
# free, the placer pulls it into the AHB band above the SRAMs, next to the
# register block that reads its counters.
set block [ord::get_db_block]
set unit  [[ord::get_db] getDbuPerMicron]
set strip_left 0
foreach inst [instances_of $sram_master] {
    set strip_left [expr {max($strip_left, [[$inst getBBox] xMax])}]
}
set strip_left [expr {$strip_left + round($sram_gap * $unit)}]
set core [$block getCoreArea]
set region [odb::dbRegion_create $block topology_strip]
odb::dbBox_create $region $strip_left [$core yMin] [$core xMax] [$core yMax]
set group [odb::dbGroup_create $region topology_strip]
set members 0
foreach inst [$block getInsts] {
    if {[string match $topology_cells [$inst getName]]} {
        $group addInst $inst
        incr members
    }
}
puts [format "topology strip: %d cells from x %.2f um" $members [expr {double($strip_left) / $unit}]]

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# Routability mode is left out. Its estimate put 61% of the tiles over
# capacity, where global routing used 15 to 17% of the tracks without
# overflow. On the 35% partitions its 16 rounds of inflation left setup at
# -1.216 ns after placement, against +0.518 ns without it.
global_placement -density $place_density -timing_driven

# ----------------------------------------------------------------------------
# Registers at their pins
# ----------------------------------------------------------------------------

# The core-side fabric reset synchronizer samples hresetn, whose crossing
# bound leaves about a nanosecond after the AHB input delay, so its stages
# are moved to the pin on the north edge; legalization seats them there.
# A placement region this small makes the global placer diverge.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach {port pattern} $pin_registers {
    set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {[$core yMax] - 2 * $row_height}]
    set members 0
    foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        $inst setLocation $x [expr {$y - $members * $row_height}]
        incr members
    }
    if {!$members} { error "place_global: no register matches $pattern" }
    puts "pin registers: $members cells moved beside $port"
}
# The strip's region has done its work once its cells stand in it. The
# legalizer crashes on a group together with cell padding (signal 11 in
# checkPadding), so the group and its region go.
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region

estimate_parasitics -placement
puts "global placement: setup WNS [format %.3f [sta::worst_slack -max]] ns"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

stitch_domains
global_connect

close_stage $build_dir/place_global.odb
puts "place_global: [stage_time $start]"
