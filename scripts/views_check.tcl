# ============================================================================
# views_check.tcl : routed sector timed again beside its views
# ============================================================================

# Run from the project's root in openroad, one corner a session.

source flow/sector/settings.tcl
source flow/common/session.tcl

set check_label views-check
source scripts/check_session.tcl

set corner  [setting VIEWS_CHECK_CORNER]
set views   [setting VIEWS_CHECK_VIEWS]
set threads [setting VIEWS_CHECK_THREADS]
set corners [list $corner [dict get $abstract_corners $corner]]
set start   [clock milliseconds]

# ----------------------------------------------------------------------------
# Netlist, constraints and parasitics
# ----------------------------------------------------------------------------

# As the views stage reads them: no port drivers, the built tree, the
# functional constraints, then the corner's own parasitics.
set sector_abstract 1
set ::clock_tree_built 1
set sdc_file $report_sdc
read_views 1
read_verilog [require $views/$design.v]
link_design $design
read_constraints

# write_timing_model leaves the derates out of its arcs: a view written
# with all four at 1.0 is the same byte for byte. The layout is timed
# without them too.
foreach side {-early -late} {
    foreach kind {-cell_delay -net_delay} { set_timing_derate $side $kind 1.0 }
}

read_spef -corner $corner [require $views/${design}_$corner.spef]

# A driver without parasitics counts only if it loads something and does
# not carry a constant (the tree's dummy loads and tie cells do not).
set unannotated [unannotated_drivers]
if {[llength $unannotated]} {
    error "views-check: [llength $unannotated] loaded nets without parasitics, first [lrange $unannotated 0 4]"
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

set figures [open [setting VIEWS_CHECK_OUT].new w]
puts $figures "corner\t$corner"

proc figure {args} {
    puts $::figures [join $args \t]
}

proc ns {seconds} {
    return [format %.5f [sta::time_sta_ui $seconds]]
}

# Launching clock and edge from a path's tag
proc launch {path} {
    if {![regexp { (\S+) ([v^]) clk_src } [$path tag] -> clock mark]} {
        error "views-check: no launching clock in [$path tag]"
    }
    set edge [expr {$mark eq "^" ? "rise" : "fall"}]
    return [list $clock $edge]
}

set path_limit 1000

proc port_paths {args} {
    set ends [find_timing_paths {*}$args -group_path_count $::path_limit -endpoint_path_count $::path_limit \
                  -unique_paths_to_endpoint]
    if {[llength $ends] >= $::path_limit} { error "views-check: more than $::path_limit paths for $args" }
    return $ends
}

proc keep_worst {name key side value} {
    upvar 1 $name worst
    if {![dict exists $worst $key] || ($side eq "max" ? $value > [dict get $worst $key] : $value < [dict get $worst $key])} {
        dict set worst $key $value
    }
}

foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        figure clock [get_full_name $source] [get_full_name $clock]
    }
}

# Clock-to-output from each launching clock, and port to port through the
# feedthroughs, counted from the port's own arrival
foreach port [all_outputs] {
    set name [get_full_name $port]
    figure load $name [format %.5f [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]]
    set worst {}
    foreach edge {rise fall} {
        foreach side {max min} {
            foreach end [port_paths -${edge}_to $port -path_delay $side] {
                set first [[$end path] start_path]
                set from  [$first pin]
                if {[get_property $from is_port]} {
                    set delay [expr {[$end data_arrival_time] - [$first arrival]}]
                    keep_worst worst [list through $name [get_full_name $from] $edge $side] $side $delay
                } else {
                    lassign [launch $first] clock launch_edge
                    set delay [expr {[$end data_arrival_time] - [[sta::find_clock $clock] time $launch_edge]}]
                    keep_worst worst [list output $name $clock/$launch_edge $edge $side] $side $delay
                }
            }
        }
    }
    if {![dict size $worst]} { error "views-check: no path reaches $name" }
    dict for {key delay} $worst { figure {*}$key [ns $delay] }
}

# Setup and hold at the port against the capturing clock pin, as
# write_timing_model forms them: the data delay from the port less the
# capturing clock's delay, plus the register's own check
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {[sta::is_clock_src [sta::get_port_pin $port]]} continue
    set value [sta::pin_sim_logic_value [sta::get_port_pin $port]]
    if {$value in {0 1}} {
        figure constant $name $value
        continue
    }
    set worst {}
    foreach edge {rise fall} {
        foreach side {max min} check {setup hold} {
            foreach end [port_paths -${edge}_from $port -path_delay $side] {
                if {[$end is_output_delay]} continue
                if {![$end is_check] || [$end is_latch_check] || [$end is_gated_clock] || [$end is_data_check]} {
                    error "views-check: $name ends at [get_full_name [$end pin]] in a [$end check_role] check, which is not compared"
                }
                set capture [$end target_clk_edge]
                set data [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
                set margin [expr {$check eq "setup" ? $data - [$end target_clk_delay] + [$end margin] \
                                                    : [$end target_clk_delay] - $data + [$end margin]}]
                set capture_edge [expr {[$capture transition] eq "^" ? "rise" : "fall"}]
                keep_worst worst [list $check $name [get_full_name [$capture clock]]/$capture_edge $edge] max $margin
            }
        }
    }
    if {![dict size $worst]} { figure unchecked $name }
    dict for {key margin} $worst { figure {*}$key [ns $margin] }
}

# Clock insertion at the registers, earliest and latest, from each edge
foreach clock [all_clocks] {
    set source [get_full_name [lindex [get_property $clock sources] 0]]
    set edge_times {}
    foreach edge {rise fall} {
        dict set edge_times $edge [sta::time_sta_ui [[sta::find_clock [get_full_name $clock]] time $edge]]
    }
    set insertion {}
    foreach pin [all_registers -clock_pins -clock $clock] {
        foreach edge {rise fall} {
            set edge_time [dict get $edge_times $edge]
            foreach side {min max} {
                set arrival [get_property $pin arrival_${side}_$edge]
                if {$arrival eq "" || abs($arrival) > 1e30} continue
                keep_worst insertion [list insertion $source $edge $side] $side [expr {$arrival - $edge_time}]
            }
        }
    }
    if {![dict size $insertion]} { error "views-check: [get_full_name $clock] reaches no register" }
    dict for {key delay} $insertion { figure {*}$key [format %.5f $delay] }
}

close $figures
file rename -force [setting VIEWS_CHECK_OUT].new [setting VIEWS_CHECK_OUT]
puts "views-check $corner: [stage_time $start]"
