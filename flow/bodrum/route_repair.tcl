# ============================================================================
# route_repair.tcl : top-level repair on extracted parasitics after routing
# ============================================================================

source flow/bodrum/settings.tcl
source flow/common/session.tcl
source flow/bodrum/views.tcl
source flow/bodrum/corners.tcl
source flow/bodrum/eco.tcl
set start [clock milliseconds]

# The repair runs in two rounds. The first reads the routed top with the
# router's markers mended; the second reads the first round's routed result
# with its antenna diodes, on parasitics extracted from it, since the nets
# that the first round changed were timed on estimates: on the top of commit
# 2a74a26 sign-off then found 30 to 47 hold misses (worst -0.459 ns) and a
# 518 fF net that the first round had not seen. ROUTE_INPUT,
# ROUTE_PARASITICS and ROUTE_OUTPUT name the databases and the parasitics
# folder, relative to the build folder.
set source [stage_setting ROUTE_INPUT route_markers.odb]
set folder [stage_setting ROUTE_PARASITICS route_parasitics]
set result [stage_setting ROUTE_OUTPUT route_edit.odb]

# The second round keeps more hold margin, places a clock split halfway to
# its sinks and splits the loads of data nets over their limits; the first
# round does none of these. Sign-off of the top of commit a417a83, after
# both rounds as they were then, found hold -0.053 ns at ff and -0.046 ns at
# tt on scan inputs where this repair had read +0.051 and +0.093 ns, one
# register's clock pin at 370 ps of slew behind a split buffer beside its
# driver 520 um away, and one net of 512 fF (u_map_input.slice_data[46] to
# the sector 0 pin and two gates 300 um north) that repair_design left, as
# it reads no estimate on nets with extracted parasitics (EST-0027).
# A margin of 0.15 ns put in 179 hold buffers, and the reroute of their 525
# nets stood at 1,449 markers after 57 minutes; 0.08 ns covers the 0.1 ns
# gap seen at ff with fewer buffers. mk/bodrum.mk sets these by round.
set hold_margin [stage_setting ROUTE_HOLD_MARGIN $hold_margin]
set split_at    [stage_setting ROUTE_SPLIT_AT driver]
set load_split  [stage_setting ROUTE_LOAD_SPLIT 0]

# Every corner that sign-off times, so that hold is repaired at tt as well
set corners $view_corners
set ::clock_tree_built 1
open_top_stage $build_dir/$source
set_thread_count $route_threads
set block [ord::get_db_block]
set reports $build_dir/reports

# Parasitics of each corner, extracted with its own rules as sign-off does
# (route_extract.tcl). A single slow extraction for both corners read
# 0.53 ns more setup slack on an SRAM read path than sign-off; these read
# sign-off's figures on the same routed top.
read_corner_parasitics $build_dir/$folder
constrain_on_parasitics {read_corner_parasitics $build_dir/$folder}
slack_summary "routed"
set pins_before [net_pins]
global_route -start_incremental

# ----------------------------------------------------------------------------
# Clock nets over the slew limit
# ----------------------------------------------------------------------------

# Register, gate and macro clock pins of one net. Tree buffers, the tree
# builder's dummy loads and antenna diodes are left out.
proc clock_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match clkload* [$inst getName]]} continue
        if {[regexp {clkbuf|clkinv|diode} [[$inst getMaster] getName]]} continue
        lappend sinks $iterm
    }
    return $sinks
}

# Worst slew at some pins, at one corner
proc pins_slew {iterms corner} {
    set worst 0.0
    foreach iterm $iterms {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        sta::redirect_string_begin
        report_slews -scenes $corner -digits 4 $pin
        set text [sta::redirect_string_end]
        foreach value [regexp -all -inline {\d+\.\d+} $text] {
            set worst [expr {max($worst, $value)}]
        }
    }
    return $worst
}

# Branch nets of a tree, whose loads are the next level's buffers, are not
# split by the pass below, which counts register, gate and macro pins only.
# On the top of 12f6181 the tree builder's clknet_1_0_0_clk_core ran from
# its driver at the die's middle to the leaf buffers of the four sectors'
# clock pins by the north and south edges, and sign-off read 1.052 ns of
# slew at ss on 8 leaf buffer inputs and 4 diodes, over the 1 ns limit.
# Such a net gets a copy of its driver beside it, fed from the driver's
# input, and the copy takes the loads on the far side of the median along
# the loads' longer extent. The level count stays the same, and the
# driver's input net gains a pin but no wire.
set cloned {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {clkbuf} [[[$driver getInst] getMaster] getName]]} continue
    set loads {}
    set buffers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lappend loads $iterm
        if {[regexp {clkbuf} [[[$iterm getInst] getMaster] getName]]} { lappend buffers $iterm }
    }
    if {[llength $buffers] < 2} continue
    set slew [pins_slew $loads $branch_slew_corner]
    if {$slew > $branch_slew_target} { lappend cloned [list $net $driver $slew $buffers] }
}
foreach entry $cloned {
    lassign $entry net driver slew buffers
    set x_values [lmap iterm $buffers {lindex [$iterm getAvgXY] 1}]
    set y_values [lmap iterm $buffers {lindex [$iterm getAvgXY] 2}]
    set axis [expr {[tcl::mathfunc::max {*}$x_values] - [tcl::mathfunc::min {*}$x_values] >=
                    [tcl::mathfunc::max {*}$y_values] - [tcl::mathfunc::min {*}$y_values] ? 1 : 2}]
    set sorted [lsort -command [list apply {{axis a b} {
        expr {[lindex [$a getAvgXY] $axis] < [lindex [$b getAvgXY] $axis] ? -1 : 1}
    }} $axis] $buffers]
    set far [lrange $sorted [expr {[llength $sorted] / 2}] end]
    set original [$driver getInst]
    set name "[$original getName]_copy"
    for {set count 2} {[$block findInst $name] ne "NULL"} {incr count} {
        set name "[$original getName]_copy_$count"
    }
    set copy [odb::dbInst_create $block [$original getMaster] $name]
    set copy_net [odb::dbNet_create $block clknet_[string range $name 7 end]]
    $copy_net setSigType CLOCK
    foreach iterm $far {
        $iterm disconnect
        $iterm connect $copy_net
    }
    set box [$original getBBox]
    $copy setLocation [$box xMax] [$box yMin]
    $copy setPlacementStatus PLACED
    [$copy findITerm A] connect [[$original findITerm A] getNet]
    [$copy findITerm X] connect $copy_net
    puts [format "route repair: %s at %.3f ns at %s, %d of %d buffers on %s" [$net getName] $slew \
        $branch_slew_corner [llength $far] [llength $buffers] $name]
}
global_connect

# Routed clock wires came out longer than the tree builder's estimates, and
# 10 clock_core pins and the fabric leaves reached 178 to 204 ps at the
# typical corner, over the 150 ps limit. The sinks of each such net are
# sorted by x, and the eastern half gets a buffer of its own beside the
# net's driver, fed from the driver's input. The buffer stands beside the
# driver, not among its sinks, so that the driver's input net gains no wire:
# placed at its sinks, the buffer of a single register 520 um from its leaf
# driver hung 600 um of wire on the level-3 net above (584 fF, 0.88 ns of
# slew at ss), which made that whole subtree 1.5 ns late at sign-off (commit
# 2a74a26).
set buffer_master [[ord::get_db] findMaster $cts_root_buffer]
set split_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} continue
    set slew [pins_slew [clock_sinks $net] $clock_slew_corner]
    if {$slew > $clock_slew_target} { lappend split_nets [list $net $driver $slew] }
}
foreach entry $split_nets {
    lassign $entry net driver slew
    set leaf_buffer [$driver getInst]
    set input_net [[$leaf_buffer findITerm A] getNet]
    set sinks [lsort -command {apply {{a b} {
        expr {[lindex [$a getAvgXY] 1] < [lindex [$b getAvgXY] 1] ? -1 : 1}
    }}} [clock_sinks $net]]
    # A net of one sink cannot be divided. Beside the driver a new buffer
    # takes the same wire and leaves the old one driving nothing; midway, its
    # input wire hangs on the branch net above. On the top of 12f6181 the
    # second round did both for the four sector clock pins and left four
    # clkbuf_16 without a load; clknet_1_0_0_clk_core above them read
    # 0.68 ns of slew at ss before the first round and 1.05 ns at sign-off,
    # over the 1 ns limit. Macro clock pins are outside the clock slew
    # limit of the register pins.
    if {[llength $sinks] == 1} {
        puts [format "route repair: %s at %.0f ps, one sink, left as built" [$net getName] [expr {1000 * $slew}]]
        continue
    }
    set east [lrange $sinks [expr {[llength $sinks] / 2}] end]
    # A net split in the first round may be split again in the second, so
    # the name takes a count once the plain one is taken.
    set name "[$leaf_buffer getName]_east"
    for {set count 2} {[$block findInst $name] ne "NULL"} {incr count} {
        set name "[$leaf_buffer getName]_east_$count"
    }
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set east_net [odb::dbNet_create $block clknet_[string range $name 7 end]]
    $east_net setSigType CLOCK
    foreach iterm $east {
        $iterm disconnect
        $iterm connect $east_net
    }
    set box [$leaf_buffer getBBox]
    if {$split_at eq "midway"} {
        set sum_x 0
        set sum_y 0
        foreach iterm $east {
            lassign [$iterm getAvgXY] found x y
            incr sum_x $x
            incr sum_y $y
        }
        set count [llength $east]
        $buffer setLocation [expr {([$box xMax] + $sum_x / $count) / 2}] [expr {([$box yMin] + $sum_y / $count) / 2}]
    } else {
        $buffer setLocation [$box xMax] [$box yMin]
    }
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm X] connect $east_net
    puts [format "route repair: %s at %.0f ps, %d of %d sinks on %s" [$net getName] [expr {1000 * $slew}] \
        [llength $east] [llength $sinks] $name]
}
global_connect

# ----------------------------------------------------------------------------
# Data nets over their limits
# ----------------------------------------------------------------------------

# Driver pins over their capacitance limit, and drivers of load pins over
# their slew limit, at the slow corner, from the extracted parasitics
proc overloaded_drivers {corner} {
    sta::redirect_string_begin
    report_check_types -max_capacitance -max_slew -violators -scenes $corner
    set text [sta::redirect_string_end]
    set drivers {}
    foreach line [split $text \n] {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
        set pin [get_pins -quiet $name]
        if {$pin eq ""} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            dict set drivers [get_full_name $driver] [sta::sta_to_db_pin $driver]
        }
    }
    return $drivers
}

# The loads of each such net farther from its driver than the median move
# to a buffer of their own at their centroid, fed from the net.
if {$load_split} {
    set load_master [[ord::get_db] findMaster $port_buffer]
    set count 0
    dict for {name driver} [overloaded_drivers ss_100C_1v60] {
        if {$driver eq "NULL" || $driver eq ""} continue
        set net [$driver getNet]
        if {[$net getSigType] ne "SIGNAL"} continue
        lassign [$driver getAvgXY] found dx dy
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[string match *diode* [[[$iterm getInst] getMaster] getName]]} continue
            lassign [$iterm getAvgXY] found x y
            lappend loads [list [expr {abs($x - $dx) + abs($y - $dy)}] $iterm $x $y]
        }
        if {[llength $loads] < 2} continue
        set far [lrange [lsort -integer -index 0 $loads] [expr {[llength $loads] / 2}] end]
        set buffer [odb::dbInst_create $block $load_master "load_split_$count"]
        set far_net [odb::dbNet_create $block "load_split_${count}_net"]
        set sum_x 0
        set sum_y 0
        foreach entry $far {
            lassign $entry distance iterm x y
            $iterm disconnect
            $iterm connect $far_net
            incr sum_x $x
            incr sum_y $y
        }
        $buffer setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $far_net
        puts "route repair: $name over its limits, [llength $far] of [llength $loads] loads on load_split_$count"
        incr count
    }
    global_connect
}

# ----------------------------------------------------------------------------
# Electrical, setup and hold repair
# ----------------------------------------------------------------------------

repair_design -slew_margin $routed_slew_margin -cap_margin $routed_cap_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
slack_summary "repaired"

# Legalization moves the new and resized cells and, where they collide,
# their neighbours. With the other cells locked it failed to seat 18 of the
# new ones (DPL-0033).
legalize

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

# Every net whose pins changed or moved loses its wires and is routed again.
set changed [destroy_changed_wires $pins_before [net_pins]]
global_route -end_incremental -congestion_report_file $reports/congestion_route_repair.rpt
puts "route repair: $changed nets routed again"

close_stage $build_dir/$result
puts "route repair: [stage_time $start]"
