# ============================================================================
# flat_timing.tcl : flat timing of the top with its four sectors
# ============================================================================

# Run from the project's root in sta, one mode and one corner a session.

set check_label flat
source scripts/check_session.tcl

set mode       [setting FLAT_MODE]
set corner     [setting FLAT_CORNER]
set top_run    [setting FLAT_TOP_RUN]
set sector_run [setting FLAT_SECTOR_RUN]
set out        [setting FLAT_OUT]
set sectors    {u_sector0 u_sector1 u_sector2 u_sector3}

# A loaded net without parasitics is tolerated up to this share of the
# loaded drivers, because a global-route estimate leaves out nets that stay
# inside one routing cell. Extracted runs should leave none.
set unannotated_share 0.001

file mkdir $out
set summary [open $out/summary.txt w]
proc note {args} {
    puts $::summary [join $args]
    puts [join $args]
    flush $::summary
}

if {[catch {

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------

set start [clock milliseconds]
read_liberty [require $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib]
read_liberty [require [setting FLAT_SRAM_LIB]]

set sector_netlist [require $sector_run/layout/final.v]
set top_netlist    [require $top_run/layout/final.v]
set top_spef       [require $top_run/parasitics/$corner.spef]
set sector_spef    [require $sector_run/parasitics/$corner.spef]
read_verilog $sector_netlist
read_verilog $top_netlist

# A module that is not found links as a black box with a warning only.
sta::redirect_string_begin
set failed [catch {link_design bodrum} message]
set said [sta::redirect_string_end]
puts -nonewline $said
if {$failed} { error "flat: link failed: $message" }
if {[regexp -line {^.*(not found|black box|Warning).*$} $said line]} { error "flat: link: $line" }

set leaves 0
set unbound {}
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} continue
    incr leaves
    if {[get_lib_cells -quiet -of_objects $cell] eq ""} { lappend unbound [get_full_name $cell] }
}
if {[llength $unbound]} { error "flat: [llength $unbound] instances without a Liberty cell, first [lrange $unbound 0 4]" }
foreach sector $sectors {
    set cell [get_cells -quiet $sector]
    if {$cell eq "" || ![get_property $cell is_hierarchical]} { error "flat: $sector is not linked to the sector netlist" }
}
note "flat $mode $corner: linked $leaves leaf instances, sectors from $sector_netlist"

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# A net that crosses a sector boundary is stitched from the top's network and
# the sector's only when the top SPEF is read first; the other order keeps
# the top's part alone.
proc read_parasitics {} {
    spef_with_divider $::top_spef
    foreach sector $::sectors { spef_with_divider $::sector_spef -path $sector }
}

# Names in the SPEF use its own divider, the netlist's use /.
proc spef_with_divider {file args} {
    set divider [lindex [exec grep -m1 {^\*DIVIDER} $file] 1]
    # The sector's SPEF divides with | and keeps the flattened names of its
    # netlist whole (evaluator/net2847 is one net, \evaluator/net2847 in the
    # netlist), which read with | as divider are not found. A run-time copy
    # escapes each / and divides with / again.
    if {$divider ne "/" && ![catch {exec grep -q -m1 / $file}]} {
        file mkdir $::out
        set copy $::out/[string map {/ _} [file rootname $file]].spef
        if {![file exists $copy] || [file mtime $copy] < [file mtime $file]} {
            exec sed -e {s|/|\\/|g} -e {s/^\*DIVIDER .*/*DIVIDER \//} $file > $copy
        }
        set file $copy
        set divider /
    }
    sta::set_path_divider $divider
    set failed [catch {read_spef {*}$args $file} message]
    sta::set_path_divider /
    if {$failed} { error "flat: $file: $message" }
}

# Unannotated drivers that load something and do not carry a constant
proc check_annotation {} {
    set missing [unannotated_drivers]
    set drivers 0
    foreach pin [get_pins -hierarchical *] {
        if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "output"} { incr drivers }
    }
    set limit [expr {int($::unannotated_share * $drivers)}]
    note [format "parasitics: %d of %d drivers with loads unannotated (limit %d)%s" [llength $missing] $drivers $limit \
        [expr {[llength $missing] ? ", first [lrange $missing 0 4]" : ""}]]
    if {[llength $missing] > $limit} { error "flat: [llength $missing] loaded nets without parasitics" }
}

read_parasitics

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The SDC sets port loads after the parasitics, which are read again so that
# those loads are timed.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc [require constraints/bodrum_$mode.sdc]
read_parasitics
check_annotation
note "flat $mode $corner: loaded in [expr {([clock milliseconds] - $start) / 1000}] s"

# ----------------------------------------------------------------------------
# Whole design
# ----------------------------------------------------------------------------

# The committed SDC refers the port budgets to the register nearest the mean
# clock arrival. In a flat netlist that mean takes in the sectors' registers
# as well as the top's, so port paths are reported apart from the rest.
set registers [dict get [::clock_arrival::latencies] clk_core]
set top_times {}
set all_times {}
dict for {pin corners} $registers {
    set time [lindex [dict values $corners] 0]
    lappend all_times $time
    if {![string match u_sector* [get_full_name $pin]] && ![string match *u_sram/* [get_full_name $pin]]} {
        lappend top_times $time
    }
}
set reference [lindex [array names ::clock_arrival::chosen clk_core,*] 0]
note [format "clk_core mean arrival: %.3f ns over %d registers, %.3f ns over the top's %d; ports refer to %s" \
    [sta::time_sta_ui [expr {[tcl::mathop::+ {*}$all_times] / [llength $all_times]}]] [llength $all_times] \
    [sta::time_sta_ui [expr {[tcl::mathop::+ {*}$top_times] / [llength $top_times]}]] [llength $top_times] \
    [string range $reference [string length clk_core,] end]]

group_path -name input_ports  -from [all_inputs -no_clocks]
group_path -name output_ports -to [all_outputs]

proc is_port {object} {
    return [expr {[get_property $object is_port]}]
}

# Port paths are left to the top's own sign-off, which refers them to its
# own registers.
set failures {}
foreach side {max min} check {setup hold} {
    set worst {}
    foreach end [sta::find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1 \
                     -unique_paths_to_endpoint] {
        set class [expr {[is_port [get_property $end startpoint]] || [is_port [get_property $end endpoint]] ? "ports" : "internal"}]
        set key [list $class [get_full_name [get_property $end endpoint]]]
        set slack [sta::time_sta_ui [$end slack]]
        if {![dict exists $worst $key] || $slack < [dict get $worst $key]} { dict set worst $key $slack }
    }
    foreach class {internal ports} {
        set wns ""
        set tns 0.0
        set count 0
        dict for {key slack} $worst {
            if {[lindex $key 0] ne $class} continue
            if {$wns eq "" || $slack < $wns} { set wns $slack }
            if {$slack < 0} { set tns [expr {$tns + $slack}]; incr count }
        }
        note [format "%-5s %-5s %-12s %-9s WNS %8.3f ns  TNS %9.3f ns  %5d failing endpoints" \
            $check $mode $corner $class $wns $tns $count]
        if {$class eq "internal" && $count} { lappend failures "$check $count endpoints" }
    }

    # Endpoints inside each sector, whatever their start
    foreach sector $sectors {
        set wns ""
        dict for {key slack} $worst {
            if {[string match $sector/* [lindex $key 1]] && ($wns eq "" || $slack < $wns)} { set wns $slack }
        }
        note [format "%-5s %-5s %-12s %-9s WNS %8.3f ns at endpoints inside the sector" $check $mode $corner $sector $wns]
    }
}

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 3 > $out/setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 3 > $out/hold.rpt
report_checks -path_delay max -group_path_count 500 -format end -digits 3 > $out/setup_ends.rpt
report_checks -path_delay min -group_path_count 500 -format end -digits 3 > $out/hold_ends.rpt

# ----------------------------------------------------------------------------
# Sector boundary
# ----------------------------------------------------------------------------

# Each crossing is taken at the sector pin where it enters, or where it
# leaves for the top; halo outputs are the neighbours' halo inputs.
set boundary_groups {
    map_slice   {map_in_*}
    map_thru    {map_thru_in*}
    halo_in     {halo_lo_in* halo_hi_in*}
    descriptors {desc_valid* desc_data* desc_overflow*}
    desc_thru   {desc_thru_in*}
    reset       {rst_n}
    scan        {scan_in* scan_out*}
}

proc worst_end {pins side} {
    set worst ""
    foreach end [sta::find_timing_paths -through $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        if {$worst eq "" || [$end slack] < [$worst slack]} { set worst $end }
    }
    return $worst
}

set boundary [open $out/boundary.rpt w]
note [format "%-10s %-12s %9s %9s  %s" sector group setup hold "worst setup endpoint"]
foreach sector $sectors {
    foreach {group patterns} $boundary_groups {
        set pins [get_pins [lmap pattern $patterns { string cat $sector/ $pattern }]]
        set figures {}
        set endpoint "-"
        foreach side {max min} check {setup hold} {
            set end [worst_end $pins $side]
            if {$end eq ""} { lappend figures "-"; continue }
            lappend figures [format %.3f [sta::time_sta_ui [$end slack]]]
            if {$side eq "max"} { set endpoint [get_full_name [[$end path] pin]] }
            sta::redirect_string_begin
            report_checks -through $pins -path_delay $side -format full_clock_expanded -fields {slew cap fanout} -digits 3
            puts $boundary "==== $sector $group $check\n[sta::redirect_string_end]"
        }
        note [format "%-10s %-12s %9s %9s  %s" $sector $group {*}$figures $endpoint]
    }
}
close $boundary

# ----------------------------------------------------------------------------
# Partition budgets
# ----------------------------------------------------------------------------

if {$mode eq "func"} { source scripts/flat_budgets.tcl }

note "flat $mode $corner: done in [expr {([clock milliseconds] - $start) / 1000}] s"
note "flat $mode $corner: verdict [expr {[llength $failures] ? "FAIL, [join $failures {, }]" : "PASS"}]"

} message]} {
    note "FAILED: $message"
    close $summary
    exit 1
}
close $summary
