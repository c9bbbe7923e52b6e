# ============================================================================
# settings.tcl : top-level flow settings
# ============================================================================

# ----------------------------------------------------------------------------
# Design and kit
# ----------------------------------------------------------------------------

set design       bodrum
set build_dir    [expr {[info exists ::env(BODRUM_BUILD)] ? $::env(BODRUM_BUILD) : "build/bodrum"}]
set threads      4
set netlist      $build_dir/synth/1_2_yosys.v
set sdc_file     constraints/bodrum_func.sdc

set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set lib_dir      $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set rc_file      $platform_dir/setRC.tcl

# Run-time views: SRAM copies from sram_views.sh, sector abstract from its flow
set kit_dir      $build_dir/kit
set sram_master  sky130_sram_1kbyte_1rw1r_8x1024_8
set sector_dir   [expr {[info exists ::env(SECTOR_ABSTRACT)] ? $::env(SECTOR_ABSTRACT) : "build/sector/abstract"}]
set sector_master sector

# Both macro LEFs are run-time copies with a gate area on every input.
set lef_files [list $platform_dir/lef/sky130_fd_sc_hd.tlef \
                    $platform_dir/lef/sky130_fd_sc_hd_merged.lef \
                    $kit_dir/$sram_master.lef \
                    $kit_dir/$sector_master.lef]

# Corner name, Liberty; the first corner is the one that setup repair serves
set corners [list \
    ss_100C_1v60 $lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib \
    ff_n40C_1v95 $lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib]

# Hand-off views cover the typical corner too, one corner a session.
set view_corners [dict merge $corners [list tt_025C_1v80 $lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib]]

# Macro views by corner
# The SRAM has a typical view only, so it serves every corner, with the
# SDC's 10% derate.
set macro_libs {}
foreach corner [dict keys $view_corners] {
    dict set macro_libs $corner [list $kit_dir/$sram_master.lib $sector_dir/${sector_master}_$corner.lib]
}

# Probe and low-power cells carry metal on every layer or need other supplies.
set dont_use {*probe* *lpflow*}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set site             unithd
set min_layer        met1
set max_layer        met5
set clock_layer      met3
set core_margin      10.0

# Across the die, west to east
set west_margin      10.0
set strip_width      50.0
set strip_gap        10.0
set channel          30.0
set sram_gap         60.0
# Every descriptor bus leaves the partitions on their east edges and turns
# in the gap to the SRAM column, beside the port 0 pins of SRAMs 0 and 3 and
# the lookup registers. At 60 um its vertical tracks overflowed.
set sector_sram_gap  100.0
set topology_width   184.0
set east_margin      10.0

# Up the die; the band above the SRAM column holds the AHB slave and the
# register block below the AHB pins, and the template and configuration
# wiring that runs across the SRAMs.
set south_margin     60.0
set north_margin     60.0
set ahb_band         173.5
# Between the two SRAM rows. The channel holds the SRAM input buffers and
# the port 0 pins of all four SRAMs; at 64.14 um (a row gap of 60 on the
# 35% partitions) global routing overflowed along the edge of SRAM 3
# (5 gcells, 71 in all), and at 71.04 um (30% partitions) it routed.
set sram_row_gap     70.0

# Macro grids: partitions on the met2 and met4 tracks, and on the met3
# tracks in both orientations
set macro_grid_x     0.92
set macro_grid_y     0.68

# Each SRAM top edge sits 0.8 um above a multiple of 6.9 um, an offset at
# which this macro has routed on sky130hd where 2.5 and 3.6 um overflowed.
set sram_top_step    6.9
set sram_top_offset  0.8

# Sector index of a macro: the first number in its name (u_sector2,
# u_shape_classifier.u_template_ram2.u_sram)
set index_pattern    {(\d+)}

# Sector ring, lower left first, then the positions by sector index
set sector_slots {
    3 {column 0 row 0 orient MX}
    0 {column 0 row 1 orient R0}
    2 {column 1 row 0 orient MX}
    1 {column 1 row 1 orient R0}
}

# SRAM s serves sector s and shares its quarter of the die.
# Port 0 pins lie on the west and south edges, port 1 pins on the east and
# north edges. The bottom row is mirrored so that both rows turn the port 0
# data and address pins towards the channel between them, and the port 1
# output pins towards the die margins.
set sram_slots {
    3 {column 0 row 0 orient MX}
    0 {column 0 row 1 orient R0}
    2 {column 1 row 0 orient MX}
    1 {column 1 row 1 orient R0}
}

set macro_halo       2.0

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_layer_horizontal met3
set pin_layer_vertical   met2
set pin_depth            1.0

# Tracks between neighbouring pins
set map_pin_step     4
set result_pin_step  4
set north_pin_step   4

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

set power_net        VDD
set ground_net       VSS
set power_pins       {^(VDD|VPWR|VPB|vccd1)$}
set ground_pins      {^(VSS|VGND|VNB|vssd1)$}
set tap_master       sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance     14
set rail_width       0.48
set rail_pitch       5.44
set strap_width      1.60
set strap_pitch      27.14
set strap_offset     13.57
set top_strap_width  3.20
set top_strap_pitch  40.80
set top_strap_offset 20.40

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_enable_port scan_enable
set scan_in_port     scan_in
set scan_out_port    scan_out
set scan_twin_map    {sky130_fd_sc_hd__df sky130_fd_sc_hd__sdf sky130_fd_sc_hd__edf sky130_fd_sc_hd__sedf}
set scan_buffer      sky130_fd_sc_hd__buf_2
set scan_band        50.0

# Clock, first chain, chain count; chains 0 to 15 belong to the sectors
set scan_domains {
    clk_core 16 3
    hclk     19 1
}

# A chain must not end on a synchronizer stage that feeds the next stage,
# or the crossing would see a second load on it.
set scan_no_end      {*sync*stage*}

# ----------------------------------------------------------------------------
# Placement and repair
# ----------------------------------------------------------------------------

set place_density    0.60

set topology_cells   u_topology_unit.*

# Registers moved beside the port that they sample
set pin_registers    {hresetn u_register_block.u_fabric_reset_sync.*}
# Diodes added by antenna repair load the nets after their repair, so slew
# keeps half its limit in reserve.
set slew_margin      50
set cap_margin       20
# After routing, repair reads extracted parasitics and mends only what is
# near its limit. At the placement margins it resized 156 cells on the
# routed top, whose 953 changed nets overflowed incremental global routing
# (GRT-0232).
set routed_slew_margin 10
set routed_cap_margin  10
set setup_margin     0.0
set wire_layers      {met2 met3 met4}
set port_buffer      sky130_fd_sc_hd__buf_4
set detour_buffer    sky130_fd_sc_hd__buf_8

# Macro inputs and outputs on nets that reach further than this get a
# buffer at the pin, a few microns outside the macro (um).
set macro_pin_buffer sky130_fd_sc_hd__buf_4
set macro_pin_reach  60.0
set macro_pin_inset  4.0

# Longest wire before a repeater (um). At 300 um of met3 a repeater's input
# stays inside the antenna ratio with the upstream driver's diffusion.
set max_wire_length  300
set tie_master       sky130_fd_sc_hd__conb_1
set tie_separation   5.0

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set fabric_clock_port hclk
# Clock nets after routing: the limit is judged at the typical corner
set clock_slew_corner tt_025C_1v80
set clock_slew_target 0.140
set fabric_leaves    2
set cts_buffers      {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set cts_root_buffer  sky130_fd_sc_hd__clkbuf_16
# A leaf buffer moves to another branch driver nearer by this much (um)
set cts_branch_gain  200.0
set sram_clock_pins  {clk0 clk1}
set sram_clock_buffer sky130_fd_sc_hd__clkbuf_8
set hold_margin      0.05

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Track reserve per layer for global routing; the top uses under a fifth of
# its tracks, so only the pin layers keep some back. With 0.1 on met3 and
# 0.05 on met4 the channel between the SRAM rows overflowed by 70 once the
# SRAM inputs had their own buffers, and with 0.15 on met1 it overflowed by
# 315 (met1 106, met3 150) once the template read data was registered beside
# the port 0 pins.
set route_adjustment {met1 0.05 met2 0.05 met3 0.0 met4 0.0 met5 0.0}
set route_threads    8
set diode_master     sky130_fd_sc_hd__diode_2
set antenna_margin   30
set antenna_passes   5

# Extraction rules by corner; their cuts carry no resistance, so each via
# gets the PDK's figure in ohms.
set rc_scale         {ss_100C_1v60 1.11 tt_025C_1v80 1.00 ff_n40C_1v95 0.89}
set rcx_rules        $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
set rcx_corner       {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min}
set cut_ohms         {mcon 9.30 via 4.50 via2 3.41 via3 3.41 via4 0.38}

# Wire estimates take the mean of these layers' values. The options reach
# set_wire_rc as written.
set signal_wire_rc   [list -layers $wire_layers]
set clock_wire_rc    {-layers {met3 met4}}

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------

set fill_masters     {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
set cell_gds         $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
set sram_gds         $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$sram_master.gds
set sector_gds       [expr {[info exists ::env(SECTOR_GDS)] ? $::env(SECTOR_GDS) : "build/sector/final.gds"}]
