# ============================================================================
# detour_report.tcl : nets whose routing guides reach far beyond their pins
# ============================================================================
#
# A report, not a check. Global routing can send a net round a full region
# (net1624 of the clean run of 12f6181 went from pins within x = 59 to 68 um
# out to x = 718 um and ended at 2.5 ns of slew), and detailed routing
# follows its guides. Lists, longest first, the signal and clock nets whose
# guides reach further than 300 um beyond the box of their
# pins. Antenna diodes are left out of the box, since the antenna stage
# places them along the route that it found.

source flow/bodrum/eco.tcl

# Reach beyond the box of a net's pins that the report lists (um)
set detour_report_reach 300.0

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "global_route"}]
set build_dir $::env(BODRUM_BUILD)
read_db $build_dir/$stage.odb
set found {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set detour [guide_detour $net]
    if {![llength $detour]} continue
    lassign $detour beyond diodes
    if {$beyond > $detour_report_reach} { lappend found [list $beyond [$net getName] [llength $diodes]] }
}

set file $build_dir/reports/${stage}_detours.txt
file mkdir [file dirname $file]
set channel [open $file w]
foreach entry [lsort -real -decreasing -index 0 $found] {
    lassign $entry beyond name diodes
    set line [format "%-36s %6.0f um beyond its pins, %d diodes" $name $beyond $diodes]
    puts $channel $line
    puts $line
}
set line [format "%s: %d nets over %.0f um beyond the box of their pins" $stage [llength $found] $detour_report_reach]
puts $channel $line
puts $line
close $channel
