# ============================================================================
# floorplan.tcl : sector outline, rows, tracks and pins
# ============================================================================

source flow/sector/settings.tcl
source flow/common/session.tcl
source flow/common/scan.tcl
source flow/common/pins.tcl
set start [clock milliseconds]

read_views 1
read_verilog $netlist
link_design $design

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The core holds the cell area after scan insertion at the planned utilization.
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set cell_area [expr {$cell_area + [instance_area $inst]}]
}
set scan_area [scan_area_increase]
set core_area [expr {($cell_area + $scan_area) / $utilization}]

set site_width  0.46
set row_height  2.72
set core_width  [expr {ceil(sqrt($core_area / $aspect_ratio) / $site_width) * $site_width}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

puts [format "floorplan: cells %.0f um2, scan adds %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
    $cell_area $scan_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/make_tracks.tcl
read_timing

# ----------------------------------------------------------------------------
# West and east edges
# ----------------------------------------------------------------------------

# Each feedthrough bit keeps one track on both edges, so it crosses the
# sector straight, and the next sector's own input sits on that track too.
# Descriptor slots lie below the map slots, closer to the SRAM row.
set map_in   [concat [bus_bits map_in_data*] [bus_bits map_in_valid*] [bus_bits map_in_half*]]
set map_thru [bus_bits map_thru_in*]
set map_out  [bus_bits map_thru_out*]
set desc     [concat [bus_bits desc_data*] [bus_bits desc_valid*] [bus_bits desc_overflow*]]
set desc_in  [bus_bits desc_thru_in*]
set desc_out [bus_bits desc_thru_out*]
if {[llength $map_in] != [llength $map_thru] || [llength $desc] != [llength $desc_in]} {
    error "floorplan: feedthrough widths differ from the buses they carry"
}

set tracks [track_grid $pin_layer_horizontal y]
set first  [track_index $tracks [expr {$core_margin + 10.0}]]
set last   [expr {[track_index $tracks [expr {$die_height - $core_margin - 10.0}]] - 2}]
set slots  [expr {[llength $desc] + [llength $map_in]}]
set step   [expr {($last - $first) / $slots}]
if {$step < 3} { error "floorplan: $slots slots need [expr {3 * $slots}] tracks, the edge has [expr {$last - $first}]" }

set slot 0
foreach own $desc through_in $desc_in through_out $desc_out {
    set track [expr {$first + $slot * $step}]
    place_edge_pin $through_in  west $pin_layer_horizontal [lindex $tracks $track] $pin_depth
    place_edge_pin $own         east $pin_layer_horizontal [lindex $tracks $track] $pin_depth
    place_edge_pin $through_out east $pin_layer_horizontal [lindex $tracks [expr {$track + 1}]] $pin_depth
    incr slot
}
foreach own $map_in through_in $map_thru through_out $map_out {
    set track [expr {$first + $slot * $step}]
    place_edge_pin $own         west $pin_layer_horizontal [lindex $tracks $track] $pin_depth
    place_edge_pin $through_in  west $pin_layer_horizontal [lindex $tracks [expr {$track + 1}]] $pin_depth
    place_edge_pin $through_out east $pin_layer_horizontal [lindex $tracks $track] $pin_depth
    incr slot
}

# ----------------------------------------------------------------------------
# South edge, halo
# ----------------------------------------------------------------------------

# lo_out[i] lies one track from hi_in[i], and hi_out[i] one from lo_in[i], so a
# twin mirrored across the middle channel finds its partner pin one track away.
set tracks [track_grid $pin_layer_vertical x]
set track  [track_index $tracks [expr {$core_margin + $halo_start}]]
foreach lo_out [bus_bits halo_lo_out*] hi_in [bus_bits halo_hi_in*] \
        hi_out [bus_bits halo_hi_out*] lo_in [bus_bits halo_lo_in*] {
    foreach {name offset} [list $lo_out 0 $hi_in 1 $hi_out 4 $lo_in 5] {
        place_edge_pin $name south $pin_layer_vertical [lindex $tracks [expr {$track + $offset}]] $pin_depth
    }
    incr track 16
}

# ----------------------------------------------------------------------------
# North edge, clock, reset and test
# ----------------------------------------------------------------------------

# Each scan chain serves one quarter of the core from west to east, entering
# and leaving at the north edge above its quarter.
set quarter [expr {$core_width / $scan_chains}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set x_in  [expr {$core_margin + ($chain + 0.25) * $quarter}]
    set x_out [expr {$core_margin + ($chain + 0.75) * $quarter}]
    place_edge_pin "$scan_in_port\[$chain\]"  north $pin_layer_vertical \
        [lindex $tracks [track_index $tracks $x_in]]  $pin_depth
    place_edge_pin "$scan_out_port\[$chain\]" north $pin_layer_vertical \
        [lindex $tracks [track_index $tracks $x_out]] $pin_depth
}

set track [track_index $tracks [expr {$die_width / 2}]]
foreach name [list clk_core rst_n $scan_enable_port test_mode] offset {0 -12 12 24} {
    place_edge_pin $name north $pin_layer_vertical [lindex $tracks [expr {$track + $offset}]] $pin_depth
}

# Every port must have found its place.
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { error "floorplan: [$bterm getName] is not placed" }
}

close_stage $build_dir/floorplan.odb
puts "floorplan: [stage_time $start]"
