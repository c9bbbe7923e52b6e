# ============================================================================
# settings.tcl : sector partition flow settings
# ============================================================================

# ----------------------------------------------------------------------------
# Design and kit
# ----------------------------------------------------------------------------

set design       sector
set build_dir    [expr {[info exists ::env(SECTOR_BUILD)] ? $::env(SECTOR_BUILD) : "build/sector"}]
set threads      4
set netlist      $build_dir/synth.v
set sdc_file     constraints/sector_flow.sdc
set report_sdc   constraints/sector_func.sdc

set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set lib_dir      $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set lef_files    [list $platform_dir/lef/sky130_fd_sc_hd.tlef \
                       $platform_dir/lef/sky130_fd_sc_hd_merged.lef]
set rc_file      $platform_dir/setRC.tcl

# Analysis corners, slow first
set corners [list \
    ss_100C_1v60 $lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib \
    ff_n40C_1v95 $lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib]

# Probe and low-power cells carry metal on every layer or need other supplies.
set dont_use {*probe* *lpflow*}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The outline follows the cell area after scan insertion. At 50% the
# netlist does not route on met1 to met4 (51,206 router markers after two
# passes), because its cells average 5.8 um2 against the planned 11 um2 and
# so carry twice the pins and wires per um2. 35% is the highest
# utilization that routed (579.14 x 489.76 um, 18,135 markers after the
# first pass, 0 after the 33rd; sector outline record, sections 3 and 5).
# Nothing between 35% and 50% was tried.
set utilization  0.35
set aspect_ratio [expr {580.0 / 690.0}]
set site         unithd
set core_margin  5.52
set min_layer    met1
set max_layer    met4
set clock_layer  met3

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_layer_horizontal met3
set pin_layer_vertical   met2
set pin_depth            1.0

# Halo pins start this far from the west end of the south edge.
set halo_start 20.0

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

set power_net        VDD
set ground_net       VSS
set tap_master       sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance     14
set rail_width       0.48
set rail_pitch       5.44
set strap_layer      met4
set strap_width      1.60
set strap_pitch      27.14
set strap_offset     13.57
set supply_pin_layer met4

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_chains      4
set scan_enable_port scan_enable
set scan_in_port     scan_in
set scan_out_port    scan_out
set scan_clock       clk_core
set scan_twin_map    {sky130_fd_sc_hd__df sky130_fd_sc_hd__sdf sky130_fd_sc_hd__edf sky130_fd_sc_hd__sedf}
set scan_band        20.0
set scan_port_buffer sky130_fd_sc_hd__buf_2

# ----------------------------------------------------------------------------
# Placement and repair
# ----------------------------------------------------------------------------

# Just above the utilization with taps, so that cells spread evenly
set place_density    0.42
set place_overflow   0.05
set pin_registers    {halo_lo_out* halo_hi_out* desc_valid* desc_data* desc_overflow*}
set pin_inset        2.0
set port_buffer      sky130_fd_sc_hd__buf_4
set feedthrough_inputs {map_thru_in* desc_thru_in*}
set tie_master       sky130_fd_sc_hd__conb_1
# Routed nets came out longer than their estimates: at margins of 20% the
# routed sector at 30% utilization kept 16 slew and 3 capacitance pins over
# their limits (one Q pin at 115.7 fF against 102.5 fF, 41% over its
# estimate). At 35% and margins of 40% six pins stayed over by up to 5%
# (1.578 ns, 108 fF); at 50% none did (sector outline record, section 5).
set slew_margin      50
set cap_margin       50
# Wires across the sector, such as each feedthrough (about 560 um), broke
# the antenna rule on met3 and took up to 17 diodes each at global routing,
# which cost 0.385 ns of setup there. A repeater every 250 um keeps them
# under the rule.
set max_wire_length  250
set setup_margin     0.2

# ----------------------------------------------------------------------------
# Parasitics by corner
# ----------------------------------------------------------------------------

# The platform's layer values are nominal. Slow corners take them 11% higher
# and fast ones 11% lower, close to the PDK's max and min extraction rules.
set rc_scale   {ss_100C_1v60 1.11 tt_025C_1v80 1.00 ff_n40C_1v95 0.89}
set rcx_rules  $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
set rcx_corner {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min}

# Wire estimates take the values of one layer (-layer) here and the mean of
# several (-layers) in the top. The options reach set_wire_rc as written.
set signal_wire_rc {-layer met1}
set clock_wire_rc  {-layer met3}

# The extraction rules hold no via resistance, so each cut gets the PDK's
# nominal technology LEF value (ohms a cut).
set cut_ohms   {mcon 9.30 via 4.50 via2 3.41 via3 3.41 via4 0.38}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set cts_buffers     {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set cts_root_buffer sky130_fd_sc_hd__clkbuf_16
set hold_margin     0.10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Share of each layer's tracks held back from global routing. Pins and
# rails crowd met1 and met2, where detailed routing left most of its
# shorts, so those two keep half and a third of their tracks.
set route_adjustment {met1 0.50 met2 0.30 met3 0.00 met4 0.00}
set diode_master     sky130_fd_sc_hd__diode_2
set antenna_margin   30
set antenna_passes   5
set route_threads    8
set route_passes     64
# Antenna repairs after detailed routing, each followed by another route
set antenna_route_passes 2
set fill_masters     {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

set abstract_corners [list \
    ss_100C_1v60 $lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib \
    tt_025C_1v80 $lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib \
    ff_n40C_1v95 $lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib]
