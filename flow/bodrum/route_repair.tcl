# ============================================================================
# route_repair.tcl : top-level repair on extracted parasitics after routing
# ============================================================================

source flow/bodrum/settings.tcl
source flow/common/session.tcl
source flow/bodrum/views.tcl
source flow/bodrum/corners.tcl
source flow/bodrum/eco.tcl
set start [clock milliseconds]

# The repair runs in three rounds. The first reads the routed top with the
# router's markers mended; each later one reads the round before's routed
# result with its antenna diodes, on parasitics extracted from it, since the nets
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
set setup_margin [stage_setting ROUTE_SETUP_MARGIN $setup_margin]
set split_at    [stage_setting ROUTE_SPLIT_AT driver]
set load_split  [stage_setting ROUTE_LOAD_SPLIT 0]

# The second round also routes again the nets whose guides reach further
# than ROUTE_DETOUR_REACH (um) beyond their pins and whose loads are over
# ROUTE_DETOUR_SLEW (ns) at ss; 0 leaves every net as routed.
set detour_reach [stage_setting ROUTE_DETOUR_REACH 0]
set detour_slew  [stage_setting ROUTE_DETOUR_SLEW 0.9]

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

# ----------------------------------------------------------------------------
# Detoured nets
# ----------------------------------------------------------------------------

# The global routing stage's diode pass sent net1624 from pins within
# x = 59 to 68 um round the full map strip to x = 718 um, and the antenna
# stage then hung 34 diodes along that route: 2.54 ns of slew at ss on the
# clean-checkout build of 12f6181, with two repeater chains at 1.34 ns
# (route record, sections 18 and 20). Such a net loses its diodes and its
# wires, its driver is connected again, and the incremental route takes up
# the net whose pins changed; the antenna stage that follows guards its new
# route. A net without diodes keeps its pins, so the incremental route
# leaves it: net4623, a repeater link from the channel between SRAMs 0
# and 1 to the one below SRAM 1, kept its guides round SRAM 1 (1.8 mm for
# 370 um between its pins) and 1.313 ns in the probe of section 20. A
# two-pin net without diodes gets a repeater halfway along its guides
# instead, where each half can follow the route that was found. Only nets
# whose loads are over the slew bound are taken, since a net routed again
# in a full region may come back longer. The antenna repair names its
# diodes ANTENNA_<count + 1> on, so the highest-numbered diodes then take
# the numbers freed (with a gap, its next name was taken and it crashed).
if {$detour_reach > 0} {
    set detour_master [[ord::get_db] findMaster $detour_buffer]
    set unit [[ord::get_db] getDbuPerMicron]
    set detours 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        set detour [guide_detour $net]
        if {![llength $detour]} continue
        lassign $detour beyond diodes
        if {$beyond <= $detour_reach} continue
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { lappend loads $iterm }
        }
        set worst [pins_slew $loads ss_100C_1v60]
        if {$worst <= $detour_slew} {
            puts [format "route repair: %s %.0f um beyond its pins, %.3f ns at ss, left" [$net getName] $beyond $worst]
            continue
        }
        set driver [$net getFirstOutput]
        if {![llength $diodes] && [llength $loads] == 1 && $driver ne "NULL"} {
            set middle [guide_middle $net $driver]
            if {![llength $middle]} {
                puts [format "route repair: %s %.0f um beyond its pins, %.3f ns at ss, guides not one path, left" \
                    [$net getName] $beyond $worst]
                continue
            }
            lassign $middle x y length
            set name [unused_name detour_$detours]
            set buffer [odb::dbInst_create $block $detour_master $name]
            set far_net [odb::dbNet_create $block "${name}_net"]
            [lindex $loads 0] disconnect
            [lindex $loads 0] connect $far_net
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $far_net
            incr detours
            puts [format "route repair: %s %.0f um beyond its pins, %.3f ns at ss, %.0f um of guides, %s at (%.1f, %.1f)" \
                [$net getName] $beyond $worst [expr {$length / $unit}] $name [expr {$x / $unit}] [expr {$y / $unit}]]
            continue
        }
        foreach inst $diodes { odb::dbInst_destroy $inst }
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        if {$driver ne "NULL"} {
            $driver disconnect
            $driver connect $net
        }
        puts [format "route repair: %s %.0f um beyond its pins, %.3f ns at ss, %d diodes taken off, routed again" \
            [$net getName] $beyond $worst [llength $diodes]]
    }
    renumber_diodes
}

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
if {$split_at eq "none"} { set split_nets {} }
foreach entry $split_nets {
    lassign $entry net driver slew
    set leaf_buffer [$driver getInst]
    set input_net [[$leaf_buffer findITerm A] getNet]
    set sinks [lsort -command {apply {{a b} {
        expr {[lindex [$a getAvgXY] 1] < [lindex [$b getAvgXY] 1] ? -1 : 1}
    }}} [clock_sinks $net]]
    # A sector's clock pin, alone on its leaf net, is left as built in the
    # second round: macro clock pins are outside the clock slew limit of the
    # register pins, and the midway buffer's input wire hangs on the branch
    # above. On 12f6181 the second round moved each of the four sector pins
    # to a new buffer midway, left four clkbuf_16 without a load, and
    # clknet_1_0_0_clk_core above them went from 0.68 ns of slew at ss
    # before the first round to 1.05 ns at sign-off.
    if {$split_at eq "midway" && [llength $sinks] == 1 &&
        [[[[lindex $sinks 0] getInst] getMaster] getType] eq "BLOCK"} {
        puts [format "route repair: %s at %.0f ps, one macro sink, left as built" [$net getName] [expr {1000 * $slew}]]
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

# A leaf buffer whose loads all stand together, far from it, moves to them.
# On the top of 3f8be1f the tree hung u_shape_classifier.lookup_wide[5] and
# the clock buffers of two SRAM pins, all within 6 um of each other in the
# channel between SRAMs 2 and 3, on clknet_leaf_85_clk_core_regs, whose
# buffer stood 440 um away at the corner of SRAM 2 once the repair rounds
# had split off its other loads: 166.7 ps at tt at sign-off, over the
# 150 ps limit. The buffer moves only where the wire that its input net
# gains, to that net's nearest other pin, is shorter than the wire that its
# own net loses; its dummy loads move with it and its diodes go.
set leaf_move [stage_setting ROUTE_LEAF_MOVE 0]
set leaf_nets [expr {$leaf_move ? [$block getNets] : {}}]
set unit [[ord::get_db] getDbuPerMicron]
set moved_diodes 0
foreach net $leaf_nets {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} continue
    set registers {}
    set loads {}
    set dummies {}
    set diodes {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[string match *diode* [$master getName]]} {
            lappend diodes $inst
        } elseif {[string match clkload* [$inst getName]]} {
            lappend dummies $inst
        } else {
            lappend loads $iterm
            if {[$master getType] eq "CORE" && [$master isSequential]} { lappend registers $iterm }
        }
    }
    if {![llength $registers] || [pins_slew $registers $clock_slew_corner] <= $clock_slew_target} continue

    set xs {}
    set ys {}
    foreach iterm $loads {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    set spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set center_x [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}]
    set center_y [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]
    lassign [$driver getAvgXY] found driver_x driver_y
    set loses [expr {abs($driver_x - $center_x) + abs($driver_y - $center_y) - $spread}]

    set leaf_buffer [$driver getInst]
    set input [[$leaf_buffer findITerm A] getNet]
    set gains ""
    foreach iterm [$input getITerms] {
        if {[$iterm getInst] eq $leaf_buffer} continue
        lassign [$iterm getAvgXY] found x y
        set length [expr {abs($x - $center_x) + abs($y - $center_y)}]
        if {$gains eq "" || $length < $gains} { set gains $length }
    }
    if {$gains eq "" || $gains >= $loses} continue

    $leaf_buffer setLocation $center_x $center_y
    $leaf_buffer setPlacementStatus PLACED
    foreach inst $dummies {
        $inst setLocation $center_x $center_y
        $inst setPlacementStatus PLACED
    }
    foreach inst $diodes { odb::dbInst_destroy $inst }
    incr moved_diodes [llength $diodes]
    puts [format "route repair: %s moved %.0f um to its %d loads, %.0f um less wire below it, %.0f um more above" \
        [$leaf_buffer getName] [expr {double($loses + $spread) / $unit}] [llength $loads] \
        [expr {double($loses) / $unit}] [expr {double($gains) / $unit}]]
}
if {$moved_diodes} { renumber_diodes }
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
        set split_name [unused_name load_split_$count]
        set buffer [odb::dbInst_create $block $load_master $split_name]
        set far_net [odb::dbNet_create $block "${split_name}_net"]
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
        puts "route repair: $name over its limits, [llength $far] of [llength $loads] loads on $split_name"
        incr count
    }
    global_connect
}

# ----------------------------------------------------------------------------
# Electrical, setup and hold repair
# ----------------------------------------------------------------------------

# Setup repair sizes, swaps and clones but does not rebuffer. Rebuffering
# builds its tree from global routes, which on the routed top read back do
# not reach every pin: in the second round every attempt failed (16 times
# RSZ-0075, no buffer inserted), and in the third it stopped the stage
# (RSZ-0074 on net409, the scan enable of u_reset_sync, on the top of
# 9b38640 in a work folder).
repair_design -slew_margin $routed_slew_margin -cap_margin $routed_cap_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal -skip_buffering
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
# The route may end with congestion, since the detailed router settles it
# and its markers are judged after it. On the top of f9eeeac one clock
# split at the north-east corner of SRAM 2 (clknet_leaf_85_clk_core_regs)
# stopped the stage with GRT-0232, while the empty incremental route and the
# repair without that split passed.
set changed [destroy_changed_wires $pins_before [net_pins]]
global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_route_repair.rpt
puts "route repair: $changed nets routed again"

close_stage $build_dir/$result
puts "route repair: [stage_time $start]"
