# ============================================================================
# floorplan.tcl : top-level die, macros, blockages and pins
# ============================================================================

source flow/bodrum/settings.tcl
source flow/common/session.tcl
source flow/common/pins.tcl
source flow/bodrum/views.tcl
set start [clock milliseconds]

read_views 1
read_macro_views
read_verilog $netlist
link_design $design

# Value rounded up or down to a multiple of a grid, above an offset
proc snap {value grid direction {offset 0.0}} {
    set steps [expr {($value - $offset) / $grid}]
    set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
    return [expr {$offset + $steps * $grid}]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set db     [ord::get_db]
set unit   [$db getDbuPerMicron]
set sector [$db findMaster $sector_master]
set sram   [$db findMaster $sram_master]
set sector_width  [expr {double([$sector getWidth]) / $unit}]
set sector_height [expr {double([$sector getHeight]) / $unit}]
set sram_width    [expr {double([$sram getWidth]) / $unit}]
set sram_height   [expr {double([$sram getHeight]) / $unit}]

# Columns, west to east
set sector_x0 [snap [expr {$west_margin + $strip_width + $strip_gap}] $macro_grid_x up]
set sector_x1 [snap [expr {$sector_x0 + $sector_width + $channel}] $macro_grid_x down]
set sram_x0   [snap [expr {$sector_x1 + $sector_width + $sector_sram_gap}] $macro_grid_x up]
set sram_x1   [snap [expr {$sram_x0 + $sram_width + $sram_gap}] $macro_grid_x up]
set strip_x   [expr {$sram_x1 + $sram_width + $sram_gap}]
set die_width [snap [expr {$strip_x + $topology_width + $east_margin}] $macro_grid_x up]

# Rows, south to north. The partition block and the SRAM column share one
# middle line above the south margin, and the die reaches the north margin
# above the partitions and the AHB band above the SRAMs, whichever is higher.
# The SRAM column is counted with one step of its top-edge grid.
set block_height  [expr {2 * $sector_height + $channel}]
set column_height [expr {2 * $sram_height + $sram_row_gap + $sram_top_step}]
set middle        [expr {$south_margin + max($block_height, $column_height) / 2}]

# The mirrored row keeps its pins on the met3 tracks.
set sector_y0 [expr {[snap [expr {$middle - $channel / 2}] $macro_grid_y up] - $sector_height}]
set sector_y1 [snap [expr {$sector_y0 + $sector_height + $channel}] $macro_grid_y down]

# The upper row counts from the lower one, so that the channel between them
# is at least the row gap whatever the middle line.
set sram_top [snap [expr {$middle - $sram_row_gap / 2}] $sram_top_step down $sram_top_offset]
set sram_y0  [expr {$sram_top - $sram_height}]
set sram_top [snap [expr {$sram_top + $sram_row_gap + $sram_height}] $sram_top_step up $sram_top_offset]
set sram_y1  [expr {$sram_top - $sram_height}]

set die_height [snap [expr {max($sector_y1 + $sector_height + $north_margin, $sram_top + $ahb_band)}] $macro_grid_y up]

puts [format "floorplan: sector %.2f x %.2f um, die %.2f x %.2f um (%.2f : 1)" \
    $sector_width $sector_height $die_width $die_height [expr {$die_width / $die_height}]]

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/make_tracks.tcl

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

proc place_macros {master slots xs ys} {
    set insts [instances_of $master]
    if {[llength $insts] != [dict size $slots]} {
        error "floorplan: [llength $insts] instances of $master, [dict size $slots] slots"
    }
    foreach inst $insts {
        set slot [dict get $slots [instance_index $inst]]
        set x [lindex $xs [dict get $slot column]]
        set y [lindex $ys [dict get $slot row]]
        place_inst -name [$inst getName] -location [list $x $y] -orientation [dict get $slot orient] -status FIRM
        puts [format "floorplan: %-40s %-3s at (%.2f, %.2f)" [$inst getName] [dict get $slot orient] $x $y]
    }
}

place_macros $sector_master $sector_slots [list $sector_x0 $sector_x1] [list $sector_y0 $sector_y1]
place_macros $sram_master   $sram_slots   [list $sram_x0 $sram_x1]     [list $sram_y0 $sram_y1]
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Blockages
# ----------------------------------------------------------------------------

# The placer would fill the channels between the SRAMs with logic, and their
# mouths would then overflow in global routing.
set sram_right [expr {$sram_x1 + $sram_width}]
set sram_upper [expr {$sram_y1 + $sram_height}]
create_blockage -soft -region [list [expr {$sram_x0 + $sram_width}] $sram_y0 $sram_x1 $sram_upper]
create_blockage -soft -region [list $sram_x0 [expr {$sram_y0 + $sram_height}] $sram_right $sram_y1]

# The partition channels carry the halo links and the feedthrough buses
# between abutting sectors, so logic stays out of them too.
set sector_right [expr {$sector_x1 + $sector_width}]
set sector_upper [expr {$sector_y1 + $sector_height}]
create_blockage -soft -region [list $sector_x0 [expr {$sector_y0 + $sector_height}] $sector_right $sector_y1]
create_blockage -soft -region [list [expr {$sector_x0 + $sector_width}] $sector_y0 $sector_x1 $sector_upper]

# ----------------------------------------------------------------------------
# West edge, map input
# ----------------------------------------------------------------------------

# Each row's slices face the west edge of its own partition: sector 0's slice
# and then sector 1's upwards from the foot of sector 0, sector 3's slice and
# then sector 2's downwards from the head of sector 3, as their input pins
# run in the partitions.
set tracks [track_grid $pin_layer_horizontal y]
set map    [bus_bits map_data*]
set upper  [lrange $map 0 191]
set lower  [concat [lrange $map 288 383] [lrange $map 192 287]]
set pitch  [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
set step   [expr {min($map_pin_step, int(($sector_height - 20.0) / $pitch / [llength $upper]))}]
if {$step < 2} { error "floorplan: the partition edge has too few tracks for [llength $upper] map pins" }

set track [track_index $tracks [expr {$sector_y1 + 10.0}]]
foreach name $upper {
    place_edge_pin $name west $pin_layer_horizontal [lindex $tracks $track] $pin_depth
    incr track $step
}
set track [track_index $tracks [expr {$sector_y0 + $sector_height - 10.0}]]
foreach name $lower {
    place_edge_pin $name west $pin_layer_horizontal [lindex $tracks $track] $pin_depth
    incr track [expr {-$step}]
}

# Valid in the middle channel, between the rows that it serves. The bunch
# ID enters in the north margin, where its pipeline runs to the topology
# strip and leaves the middle channel's met3 tracks to the halo links.
place_edge_pin map_valid west $pin_layer_horizontal [lindex $tracks [track_index $tracks $middle]] $pin_depth
set track [track_index $tracks [expr {$sector_upper + 10.0}]]
foreach name [bus_bits map_bcid*] {
    place_edge_pin $name west $pin_layer_horizontal [lindex $tracks $track] $pin_depth
    incr track 2
}

# ----------------------------------------------------------------------------
# East edge, results
# ----------------------------------------------------------------------------

set result_pins [concat [bus_bits result_valid] [bus_bits result_bcid*] [bus_bits result_word*]]
set track [expr {[track_index $tracks [expr {$die_height / 2}]] - [llength $result_pins] * $result_pin_step / 2}]
foreach name $result_pins {
    place_edge_pin $name east $pin_layer_horizontal [lindex $tracks $track] $pin_depth
    incr track $result_pin_step
}

# ----------------------------------------------------------------------------
# North edge
# ----------------------------------------------------------------------------

set tracks [track_grid $pin_layer_vertical x]

# A row of pins centred on a coordinate
proc place_north_row {names centre step} {
    global tracks pin_layer_vertical pin_depth
    set track [expr {[track_index $tracks $centre] - [llength $names] * $step / 2}]
    foreach name $names {
        place_edge_pin $name north $pin_layer_vertical [lindex $tracks $track] $pin_depth
        incr track $step
    }
}

# Core clock and reset between the partitions and the SRAMs, where the tree
# is nearest to the sectors, the SRAMs and both strips alike
set gap_centre [expr {$sector_x1 + $sector_width + $sector_sram_gap / 2}]
place_north_row {rst_core_n clk_core} $gap_centre 12

# Sector chains above their column, test controls above the channel
foreach column {0 1} x [list $sector_x0 $sector_x1] {
    set names {}
    dict for {index slot} $sector_slots {
        if {[dict get $slot column] != $column} continue
        for {set bit [expr {4 * $index}]} {$bit < 4 * $index + 4} {incr bit} {
            lappend names "$scan_in_port\[$bit\]" "$scan_out_port\[$bit\]"
        }
    }
    place_north_row $names [expr {$x + $sector_width / 2}] $north_pin_step
}
place_north_row [list $scan_enable_port test_mode] [expr {$sector_x1 - $channel / 2}] $north_pin_step

# Top chains above the map strip, the SRAMs, the AHB block and the topology strip
set top_chains [list 16 [expr {$west_margin + $strip_width / 2}] \
                     17 [expr {$sram_x0 + $sram_width / 2}] \
                     19 [expr {$sram_x1 + $sram_width / 2}] \
                     18 [expr {$strip_x + $topology_width / 2}]]
foreach {chain x} $top_chains {
    place_north_row [list "$scan_in_port\[$chain\]" "$scan_out_port\[$chain\]"] $x $north_pin_step
}

# AHB-Lite over the SRAM columns, inputs then outputs
set ahb_pins [concat hclk hresetn [bus_bits hsel] [bus_bits htrans*] [bus_bits hwrite] [bus_bits hsize*] \
    [bus_bits hready] [bus_bits haddr*] [bus_bits hwdata*] [bus_bits hrdata*] [bus_bits hreadyout] [bus_bits hresp]]
place_north_row $ahb_pins [expr {($sram_x0 + $sram_right) / 2}] [expr {2 * $north_pin_step}]

# Every port must have found its place.
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { error "floorplan: [$bterm getName] is not placed" }
}

close_stage $build_dir/floorplan.odb
puts "floorplan: [stage_time $start]"
