# ============================================================================
# flat_budgets.tcl : sector port budgets measured in each placed context
# ============================================================================

# Sourced by flat_timing.tcl in the functional mode. The slow corner gives
# the latest arrivals against the budgets, the fast corner the earliest
# against the hold budgets.

# Group, ports, kind, budget in ns
set budget_groups {
    map_in      {map_in_*}                              input   4.5
    map_thru    {map_thru}                              through 2.5
    desc_thru   {desc_thru}                             through 2.5
    desc_out    {desc_valid* desc_data* desc_overflow*} output  2.0
    halo_out    {halo_lo_out* halo_hi_out*}             output  1.5
    halo_in     {halo_lo_in* halo_hi_in*}               input   4.5
}
set hold_budget {input 0.1 output 0.0}

set side [expr {$corner eq "ff_n40C_1v95" ? "min" : "max"}]

# Mean clock arrival at each sector's registers, in seconds
set sector_mean {}
foreach sector $sectors {
    set times {}
    dict for {pin corners} $registers {
        if {[string match $sector/* [get_full_name $pin]]} { lappend times [lindex [dict values $corners] 0] }
    }
    if {![llength $times]} { error "flat: no clock_core register in $sector" }
    dict set sector_mean $sector [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# The cell inside the sector that takes or drives a port; the sector puts
# it beside its pin.
proc port_cell_pin {sector port} {
    set direction [get_property [get_pins $sector/$port] direction]
    set want [expr {$direction eq "input" ? "input" : "output"}]
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $sector/$port]] {
        if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq $want} { return $pin }
    }
    return ""
}

# Latest or earliest data arrival at a pin in seconds, empty for a constant
proc data_arrival {pin side} {
    if {$pin eq "" || [sta::pin_sim_logic_value $pin] in {0 1}} { return "" }
    set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] end] $side]
    if {$path eq "NULL" || $path eq ""} { return "" }
    return [$path arrival]
}

proc port_names {sector patterns} {
    set names {}
    foreach pin [get_pins [lmap pattern $patterns { string cat $sector/ $pattern }]] {
        lappend names [string range [get_full_name $pin] [string length $sector/] end]
    }
    return $names
}

# Clock arrival at each sector's clock pin, where its own tree starts
set table [open $out/budgets.txt w]
foreach sector $sectors {
    set pin [port_cell_pin $sector clk_core]
    set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] end] rise] clk_core]
    set arrival [lindex [dict values $arrival] 0]
    set mean [dict get $sector_mean $sector]
    set line [format "%-10s clock pin %.3f ns, register mean %.3f ns, own tree %.3f ns" $sector \
        [sta::time_sta_ui $arrival] [sta::time_sta_ui $mean] [sta::time_sta_ui [expr {$mean - $arrival}]]]
    puts $table $line
    note $line
}

set heading [format "%-10s %-10s %8s %8s %8s %8s  %s" sector group mean_ns budget figure margin "worst port"]
puts $table $heading
note $heading
foreach sector $sectors {
    set mean [dict get $sector_mean $sector]
    foreach {group patterns kind budget} $budget_groups {
        if {$side eq "min"} {
            if {$kind eq "through"} continue
            set budget [dict get $hold_budget $kind]
        }
        set worst ""
        set worst_port "-"
        set measured 0
        if {$kind eq "through"} {
            foreach port [port_names $sector ${patterns}_in*] {
                set begin [data_arrival [port_cell_pin $sector $port] max]
                set end   [data_arrival [port_cell_pin $sector [string map {_in _out} $port]] max]
                if {$begin eq "" || $end eq ""} continue
                incr measured
                set figure [expr {$end - $begin}]
                if {$worst eq "" || $figure > $worst} { set worst $figure; set worst_port $port }
            }
        } else {
            foreach port [port_names $sector $patterns] {
                set arrival [data_arrival [port_cell_pin $sector $port] $side]
                if {$arrival eq ""} continue
                incr measured
                set figure [expr {$arrival - $mean}]
                set later [expr {$side eq "max" ? $figure > $worst : $figure < $worst}]
                if {$worst eq "" || $later} { set worst $figure; set worst_port $port }
            }
        }
        if {!$measured} {
            set line [format "%-10s %-10s %8.3f %8.1f %8s %8s  %s" $sector $group [sta::time_sta_ui $mean] $budget - - "tied"]
        } else {
            set figure [sta::time_sta_ui $worst]
            set margin [expr {$side eq "max" ? $budget - $figure : $figure - $budget}]
            set line [format "%-10s %-10s %8.3f %8.1f %8.3f %8.3f  %s (%d ports)" $sector $group \
                [sta::time_sta_ui $mean] $budget $figure $margin $worst_port $measured]
            if {$margin < 0} { lappend failures "$sector $group budget" }
        }
        puts $table $line
        note $line
    }
}
close $table
