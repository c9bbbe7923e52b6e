# ============================================================================
# cts.tcl : top-level clock trees and timing repair
# ============================================================================

source flow/bodrum/settings.tcl
source flow/common/session.tcl
source flow/bodrum/views.tcl
source flow/bodrum/corners.tcl
source flow/common/repair.tcl
set start [clock milliseconds]

open_top_stage $build_dir/place.odb
set_corner_rc
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------

# The tree builder would put the SRAMs on the sectors' macro tree, which
# clocks them well before the registers that read them. Their clock pins
# are taken off here and hung on the register tree once it is built.
set block [ord::get_db_block]
set sram_clocks {}
foreach inst [instances_of $sram_master] {
    foreach pin $sram_clock_pins {
        set iterm [$inst findITerm $pin]
        lappend sram_clocks $iterm [$iterm getNet]
        $iterm disconnect
    }
}

# Registers on the same net, whose leaf nets the SRAMs will share
set sram_neighbours {}
foreach {iterm net} $sram_clocks {
    if {[dict exists $sram_neighbours [$net getName]]} continue
    set sinks {}
    foreach sink [$net getITerms] {
        set master [[$sink getInst] getMaster]
        if {[$master getType] eq "CORE" && [$master isSequential]} { lappend sinks $sink }
    }
    dict set sram_neighbours [$net getName] $sinks
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# hresetn reaches the core-side synchronizer 11 ns after the fabric clock's
# mean arrival, and one core period bounds that crossing, so every
# picosecond of fabric latency comes off it. The fabric tree is built by
# hand below with one level, so its sinks are taken off the port here.
set fabric_net [$block findNet $fabric_clock_port]
set fabric_sinks {}
foreach iterm [$fabric_net getITerms] {
    if {[$iterm isInputSignal]} { lappend fabric_sinks $iterm }
}
foreach iterm $fabric_sinks { $iterm disconnect }

# The sectors count with the insertion delay of their timing views, so
# their internal registers are balanced against the top's. The tree's nets
# get no non-default rule, which global routing would otherwise drop one net
# at a time, with 50 more iterations each, while any overflow remained.
repair_clock_inverters
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_enable -repair_clock_nets -apply_ndr none

# ----------------------------------------------------------------------------
# Leaf buffers on the nearest branch
# ----------------------------------------------------------------------------

# The tree builder hung 56 of the 135 leaf buffers of clk_core_regs on a
# branch driver up to 1.2 mm away while another driver of the same level
# stood a few hundred microns off (top of commit 6f85a05). Routed, two such
# branch nets reached 1.02 ns of slew at ss, over the 1 ns limit, with the
# registers below them late. Each leaf buffer moves to the nearest driver
# of its tree's last branch level when that is nearer by more than
# cts_branch_gain; the level's depth stays the same.
proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance_to {inst net} {
    lassign [inst_center $inst] x y
    lassign [inst_center [[$net getFirstOutput] getInst]] dx dy
    return [expr {abs($x - $dx) + abs($y - $dy)}]
}

set branches {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} continue
    if {[regexp {^clknet_\d+_\d+__leaf_(\S+)$} [$net getName] -> tree]} { dict lappend branches $tree $net }
}
set gain [expr {round($cts_branch_gain * [[ord::get_db] getDbuPerMicron])}]
dict for {tree nets} $branches {
    set moved 0
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match clkbuf_leaf_* [$inst getName]]} continue
            set here [distance_to $inst $net]
            set best $net
            set best_distance $here
            foreach other $nets {
                set distance [distance_to $inst $other]
                if {$distance < $best_distance} {
                    set best $other
                    set best_distance $distance
                }
            }
            if {$here - $best_distance <= $gain} continue
            $iterm disconnect
            $iterm connect $best
            incr moved
        }
    }
    puts "cts: $moved leaf buffers of $tree moved to a nearer branch of [llength $nets]"
}

# ----------------------------------------------------------------------------
# Fabric clock
# ----------------------------------------------------------------------------

# A few buffers off the port, each beside an equal share of the sinks by x
set fabric_sinks [lsort -command {apply {{a b} {
    expr {[lindex [$a getAvgXY] 1] < [lindex [$b getAvgXY] 1] ? -1 : 1}
}}} $fabric_sinks]
set share [expr {int(ceil(double([llength $fabric_sinks]) / $fabric_leaves))}]
set buffer_master [[ord::get_db] findMaster $cts_root_buffer]
for {set leaf 0} {$leaf < $fabric_leaves} {incr leaf} {
    set group [lrange $fabric_sinks [expr {$leaf * $share}] [expr {($leaf + 1) * $share - 1}]]
    if {![llength $group]} continue
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
    }
    set buffer [odb::dbInst_create $block $buffer_master clkbuf_leaf_${leaf}_$fabric_clock_port]
    set net [odb::dbNet_create $block clknet_leaf_${leaf}_$fabric_clock_port]
    $net setSigType CLOCK
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $fabric_net
    [$buffer findITerm X] connect $net
    foreach iterm $group { $iterm connect $net }
    puts "cts: [llength $group] $fabric_clock_port sinks on clkbuf_leaf_${leaf}_$fabric_clock_port"
}

# ----------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ----------------------------------------------------------------------------

# Each pin gets its own buffer, fed from the leaf net that passes nearest,
# so the SRAM is clocked one buffer after its neighbours. The buffer stands
# by that leaf net's nearest pin, not by the SRAM, so that the leaf net
# gains no wire and the buffer alone drives the run to the SRAM's pin.
# Placed by the SRAM, the buffer of SRAM 3's clk1 hung 352 um of wire on
# clknet_leaf_85_clk_core_regs, whose one register in the channel between
# SRAMs 2 and 3 then read 258.59 ps of clock slew at tt, over the 150 ps
# limit, after all three repair rounds (top sign-off of the work-folder
# build of c562a4f).
proc leaf_nets {sinks} {
    set nets {}
    foreach sink $sinks {
        set net [$sink getNet]
        if {$net ne "NULL" && [lsearch -exact $nets $net] < 0} { lappend nets $net }
    }
    return $nets
}

# Distance from x y to the net's nearest pin, and that pin's location
proc nearest_pin {net x y} {
    set nearest ""
    foreach pin [$net getITerms] {
        lassign [$pin getAvgXY] found px py
        if {!$found} continue
        set length [expr {abs($px - $x) + abs($py - $y)}]
        if {$nearest eq "" || $length < [lindex $nearest 0]} { set nearest [list $length $px $py] }
    }
    return $nearest
}

set unit [[ord::get_db] getDbuPerMicron]
set buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
foreach {iterm net} $sram_clocks {
    set leaves [leaf_nets [dict get $sram_neighbours [$net getName]]]
    if {![llength $leaves]} { error "cts: no register shares the clock of [[$iterm getInst] getName]" }
    lassign [$iterm getAvgXY] found x y
    set best ""
    foreach leaf $leaves {
        set nearest [nearest_pin $leaf $x $y]
        if {$nearest eq ""} continue
        lassign $nearest length px py
        if {$best eq "" || $length < $best_length} {
            set best $leaf
            set best_length $length
            set best_x $px
            set best_y $py
        }
    }

    set name "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"
    regsub -all {[.\[\]]} $name _ name
    set buffer [odb::dbInst_create $block $buffer_master clkbuf_sram_$name]
    set output [odb::dbNet_create $block clknet_sram_$name]
    $output setSigType CLOCK
    $buffer setLocation $best_x $best_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $best
    [$buffer findITerm X] connect $output
    $iterm connect $output
    puts [format "cts: %s/%s on %s, %.0f um away" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [$best getName] [expr {double($best_length) / $unit}]]
}
global_connect

set_cell_padding
detailed_placement

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------

# Port budgets count from the built tree's mean arrival, so the constraints
# are read again now that the tree exists.
set ::clock_tree_built 1
read_timing
release_test_controls
set_wire_rc -signal -layers $wire_layers
set_corner_rc
estimate_parasitics -placement
constrain_on_parasitics {estimate_parasitics -placement}
report_clock_skew -digits 3
report_clock_latency -digits 3
slack_summary "tree built"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_design -slew_margin $slew_margin -cap_margin $cap_margin
estimate_parasitics -placement

repair_setup_and_hold

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
slack_summary "legalized"

# rst_core_n has a bound and no input delay, so check_setup names it; every
# other line of this report is a fault.
set reports $build_dir/reports
file mkdir $reports
check_setup -verbose > $reports/cts_check_setup.rpt
report_clock_skew -digits 3 > $reports/cts_skew.rpt

close_stage $build_dir/cts.odb
puts "cts: [stage_time $start]"
