# ============================================================================
# clock_report.tcl : clock arrivals at the top's port registers on a routed
# database, and the clock nets with a slow load pin
# ============================================================================
#
# A report, not a check: sign-off judges port skew and slew. It names what
# sign-off's figures do not: the register that the port budgets count from,
# the earliest and latest port registers with the leaf net and buffer that
# clock them, and the clock nets with a load pin over 0.6 ns of slew. Timed
# at the slow corner on its own extraction, with the constraints read again
# once the parasitics are in, as the stages after routing time it.

source flow/bodrum/settings.tcl
source flow/common/session.tcl
source flow/bodrum/views.tcl
source flow/bodrum/corners.tcl

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set slow  [lindex [dict keys $corners] 0]
set ::clock_tree_built 1
open_top_stage $build_dir/$stage.odb
set reports $build_dir/reports
file mkdir $reports
# Extraction fills the database, not the timer: the parasitics are written
# and read back.
set slow_spef $reports/${stage}_clock_$slow.spef
extract_corner $slow
write_spef $slow_spef
read_spef -corner $slow $slow_spef
constrain_on_parasitics {read_spef -corner $slow $slow_spef}
set out [open $reports/${stage}_clock.txt w]
proc line {text} { puts $::out $text; puts $text }

# ----------------------------------------------------------------------------
# Reference register of the port budgets
# ----------------------------------------------------------------------------

foreach clock {clk_core hclk} {
    set reference [lindex [at_mean_arrival $clock] 3]
    line [format "%s: budgets count from %s, mean clock arrival %.3f ns at %s" $clock \
        [get_full_name $reference] [mean_clock_arrival $clock $slow] $slow]
}

# ----------------------------------------------------------------------------
# Registers on port paths of clk_core
# ----------------------------------------------------------------------------

# Data inputs only: clocks, resets and test controls are not port budgets
set data_inputs {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in {clk_core hclk scan_enable test_mode} || [string match *rst* $name] \
        || [string match *reset* $name] || [string match scan_* $name]} continue
    lappend data_inputs $port
}
set registers {}
foreach path [find_timing_paths -from $data_inputs -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    if {[get_full_name [get_property $path endpoint_clock]] ne "clk_core"} continue
    set pin [get_property $path endpoint_clock_pin]
    if {$pin ne "" && [string match */CLK [get_full_name $pin]]} {
        dict set registers [get_full_name $pin] [get_full_name [get_property $path startpoint]]
    }
}
foreach path [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    if {[get_full_name [get_property $path startpoint_clock]] ne "clk_core"} continue
    if {[string match scan_* [get_full_name [get_property $path endpoint]]]} continue
    set pin [get_property $path startpoint]
    if {[string match */CLK [get_full_name $pin]]} {
        dict set registers [get_full_name $pin] [get_full_name [get_property $path endpoint]]
    }
}
if {![dict size $registers]} { error "clock_report: no clk_core register on a port path" }

set arrivals {}
dict for {pin port} $registers {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    if {$arrival eq "" || $arrival > 1e6} { error "clock_report: no clock arrival at $pin" }
    lappend arrivals [list $pin $arrival $port]
}
set sum 0.0
foreach entry $arrivals { set sum [expr {$sum + [lindex $entry 1]}] }
set mean [expr {$sum / [llength $arrivals]}]
line [format "clk_core port registers: %d, mean clock arrival %.3f ns at %s" [llength $arrivals] $mean $slow]

proc leaf_of {pin_name} {
    set pin    [get_pins $pin_name]
    set net    [get_nets -of_objects $pin]
    set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
    return [format "leaf %s by %s, slew %.3f ns" [get_full_name $net] [get_full_name $driver] [get_property $pin slew_max]]
}
set sorted [lsort -real -index 1 $arrivals]
line "earliest ten:"
foreach entry [lrange $sorted 0 9] {
    lassign $entry pin arrival port
    line [format "  %7.3f %+.3f %s (%s) %s" $arrival [expr {$arrival - $mean}] $pin $port [leaf_of $pin]]
}
line "latest ten:"
foreach entry [lrange $sorted end-9 end] {
    lassign $entry pin arrival port
    line [format "  %7.3f %+.3f %s (%s) %s" $arrival [expr {$arrival - $mean}] $pin $port [leaf_of $pin]]
}
set beyond 0
foreach entry $arrivals { if {abs([lindex $entry 1] - $mean) > 0.5} { incr beyond } }
line "registers over 0.5 ns from the mean: $beyond"

# ----------------------------------------------------------------------------
# Clock nets with a slow load pin
# ----------------------------------------------------------------------------

line "clock nets with a load pin over 0.6 ns of slew at $slow:"
set slow_nets 0
foreach net [get_nets -hierarchical clknet*] {
    set worst 0.0
    set worst_pin ""
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    foreach pin $loads {
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $worst} { set worst $slew; set worst_pin [get_full_name $pin] }
    }
    if {$worst > 0.6} {
        incr slow_nets
        line [format "  %.3f ns %s at %s, %d loads" $worst [get_full_name $net] $worst_pin [llength $loads]]
    }
}
line "clock nets over 0.6 ns: $slow_nets"
close $out
