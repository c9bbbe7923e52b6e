# ============================================================================
# check_floorplan.tcl : top-level floorplan rules on a placed database
# ============================================================================

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------

set plan_orient      {0 R0 1 R0 2 MX 3 MX}
set plan_channel     30.0
set plan_sram_gap    60.0
set plan_ratio       {1.8 2.4}
set plan_max_layer   met5
set plan_grid_layer  met5
set plan_sides {
    west  {map_data* map_valid map_bcid*}
    east  {result_word* result_bcid* result_valid}
    north {clk_core rst_core_n hclk hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready
           hrdata* hreadyout hresp scan_enable test_mode scan_in* scan_out*}
}

source flow/bodrum/settings.tcl
source flow/bodrum/views.tcl

set database [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build_dir/place.odb"}]
if {![file exists $database]} { error "check_floorplan: no database $database" }
read_db $database

set block [ord::get_db_block]
set unit  [[ord::get_db] getDbuPerMicron]
set failures {}

proc fail {message} {
    lappend ::failures $message
    puts "FAIL $message"
}

# Bounding box in microns
proc box {inst} {
    set bbox [$inst getBBox]
    return [lmap value [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]] {expr {double($value) / $::unit}}]
}

# Gaps between two boxes across and up; negative where they overlap in that axis
proc gaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [list [expr {max($bx0 - $ax1, $ax0 - $bx1)}] [expr {max($by0 - $ay1, $ay0 - $by1)}]]
}

proc centre {b} {
    lassign $b x0 y0 x1 y1
    return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

set die [$block getDieArea]
set die_box [list 0.0 0.0 [expr {double([$die xMax]) / $unit}] [expr {double([$die yMax]) / $unit}]]

# ----------------------------------------------------------------------------
# Sectors: count, orientation, ring order and channels
# ----------------------------------------------------------------------------

set sectors {}
foreach inst [instances_of $sector_master] {
    dict set sectors [instance_index $inst] $inst
}
if {[lsort [dict keys $sectors]] ne {0 1 2 3}} {
    fail "sectors: found [lsort [dict keys $sectors]], expected 0 1 2 3"
} else {
    dict for {index inst} $sectors {
        set orient [$inst getOrient]
        set wanted [dict get $plan_orient $index]
        if {$orient ne $wanted} { fail "sector $index: orientation $orient, expected $wanted" }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            fail "sector $index: placement status [$inst getPlacementStatus]"
        }
        set boxes($index) [box $inst]
    }

    # 3 lower left, 0 above it, 2 lower right, 1 above it
    lassign [centre $boxes(3)] x3 y3
    lassign [centre $boxes(0)] x0 y0
    lassign [centre $boxes(2)] x2 y2
    lassign [centre $boxes(1)] x1 y1
    if {!($x3 < $x2 && $x0 < $x1 && $y3 < $y0 && $y2 < $y1)} {
        fail "sectors: not a ring of 3 lower left, 0 upper left, 2 lower right, 1 upper right"
    }

    # Channels between neighbours
    foreach {a b axis} {3 0 y 2 1 y 3 2 x 0 1 x} {
        lassign [gaps $boxes($a) $boxes($b)] across up
        set gap [expr {$axis eq "x" ? $across : $up}]
        if {$gap <= 0.0 || $gap > $plan_channel + 1e-3} {
            fail [format "channel between sectors %s and %s: %.2f um, expected above 0 and at most %.2f" $a $b $gap $plan_channel]
        }
    }
}

# ----------------------------------------------------------------------------
# SRAMs: count, spacing and overlaps
# ----------------------------------------------------------------------------

set srams {}
foreach inst [instances_of $sram_master] {
    dict set srams [instance_index $inst] $inst
}
if {[lsort [dict keys $srams]] ne {0 1 2 3}} {
    fail "srams: found [lsort [dict keys $srams]], expected 0 1 2 3"
}

set macros {}
dict for {index inst} $sectors { lappend macros "sector $index" [box $inst] }
dict for {index inst} $srams   { lappend macros "sram $index" [box $inst] }

foreach {name macro} $macros {
    lassign $macro x0 y0 x1 y1
    lassign $die_box dx0 dy0 dx1 dy1
    if {$x0 < $dx0 || $y0 < $dy0 || $x1 > $dx1 || $y1 > $dy1} { fail "$name: outside the die" }
}

# Every SRAM keeps the gap from every other macro; macros never overlap.
set count [llength $macros]
for {set i 0} {$i < $count} {incr i 2} {
    for {set j [expr {$i + 2}]} {$j < $count} {incr j 2} {
        set name_a [lindex $macros $i]
        set name_b [lindex $macros $j]
        lassign [gaps [lindex $macros [expr {$i + 1}]] [lindex $macros [expr {$j + 1}]]] across up
        set distance [expr {max($across, $up)}]
        if {$distance <= 0.0} {
            fail "$name_a and $name_b overlap"
        } elseif {([string match sram* $name_a] || [string match sram* $name_b]) && $distance < $plan_sram_gap - 1e-3} {
            fail [format "%s and %s: %.2f um apart, at least %.2f expected" $name_a $name_b $distance $plan_sram_gap]
        }
    }
}

# SRAMs lie east of every partition
set partition_east 0.0
dict for {index inst} $sectors { set partition_east [expr {max($partition_east, [lindex [box $inst] 2])}] }
dict for {index inst} $srams {
    if {[lindex [box $inst] 0] < $partition_east} { fail "sram $index: not east of the partitions" }
}

# ----------------------------------------------------------------------------
# Die and layers
# ----------------------------------------------------------------------------

if {$max_layer ne $plan_max_layer} { fail "settings: signals routed up to $max_layer, the plan stops at $plan_max_layer" }

# No top-level signal may cross a partition on met5, so every routed wire
# on that layer must stay clear of the sector outlines.
# The routed wires are read segment by segment: each segment between two
# points of a path on that layer and each via that reaches the layer must
# stay clear of every sector outline.
proc over_sector {box} {
    set hit {}
    dict for {index inst} $::sectors {
        lassign [gaps $box [box $inst]] across up
        if {$across < 0.0 && $up < 0.0} { lappend hit $index }
    }
    return $hit
}
set decoder [odb::new_dbWireDecoder]
set path_ops [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
set point_ops [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]
set via_ops [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]
set crossings 0
set segments 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    set layer ""
    set previous {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        set wire_boxes {}
        if {$op in $path_ops} {
            set layer [[$decoder getLayer] getName]
            set previous {}
        } elseif {$op in $point_ops} {
            set point [lmap value [lrange [$decoder getPoint] 0 1] {expr {double($value) / $unit}}]
            if {$layer eq $plan_grid_layer && $previous ne {}} {
                lappend wire_boxes [list [expr {min([lindex $previous 0], [lindex $point 0])}] [expr {min([lindex $previous 1], [lindex $point 1])}] \
                                    [expr {max([lindex $previous 0], [lindex $point 0])}] [expr {max([lindex $previous 1], [lindex $point 1])}]]
                incr segments
            }
            set previous $point
        } elseif {$op in $via_ops} {
            if {$op == $odb::dbWireDecoder_TECH_VIA} {
                set via [$decoder getTechVia]
            } else {
                set via [$decoder getVia]
            }
            set top [[$via getTopLayer] getName]
            set bottom [[$via getBottomLayer] getName]
            if {$top eq $plan_grid_layer && $previous ne {}} { lappend wire_boxes [list {*}$previous {*}$previous] }
            set layer [expr {$layer eq $top ? $bottom : $top}]
        }
        foreach wire_box $wire_boxes {
            foreach index [over_sector $wire_box] {
                if {[incr crossings] <= 5} { fail "net [$net getName]: $plan_grid_layer wire over sector $index" }
            }
        }
    }
}
odb::delete_dbWireDecoder $decoder
puts "floorplan check: $segments $plan_grid_layer segments of routed signal wire read"
if {$crossings > 5} { fail "[expr {$crossings - 5}] more $plan_grid_layer wires over sectors" }

set ratio [expr {[lindex $die_box 2] / [lindex $die_box 3]}]
if {$ratio < [lindex $plan_ratio 0] || $ratio > [lindex $plan_ratio 1]} { fail [format "die: %.2f times as wide as tall, about 2 expected" $ratio] }

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------

proc side_of {bterm} {
    lassign $::die_box dx0 dy0 dx1 dy1
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            set x0 [expr {double([$shape xMin]) / $::unit}]
            set y0 [expr {double([$shape yMin]) / $::unit}]
            set x1 [expr {double([$shape xMax]) / $::unit}]
            set y1 [expr {double([$shape yMax]) / $::unit}]
            if {$x0 <= $dx0 + 1e-3} { return west }
            if {$x1 >= $dx1 - 1e-3} { return east }
            if {$y1 >= $dy1 - 1e-3} { return north }
            if {$y0 <= $dy0 + 1e-3} { return south }
            return inside
        }
    }
    return unplaced
}

set checked 0
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set wanted ""
    dict for {side patterns} $plan_sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set wanted $side }
        }
    }
    set found [side_of $bterm]
    if {$wanted eq ""} {
        fail "pin $name: no edge is planned for it"
    } elseif {$found ne $wanted} {
        fail "pin $name: on the $found edge, expected $wanted"
    }
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            set layer [[$shape getTechLayer] getName]
            if {$layer eq "met5"} { fail "pin $name: on met5, which is left to the grid" }
        }
    }
    incr checked
}

puts "check_floorplan: [dict size $sectors] sectors, [dict size $srams] SRAMs, $checked pins on $database"
if {[llength $failures]} {
    error "check_floorplan: [llength $failures] failures"
}
puts "check_floorplan: pass"
