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

source flow/bodrum/settings.tcl

# Reach beyond the box of a net's pins that the report lists (um)
set detour_report_reach 300.0

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "global_route"}]
set build_dir $::env(BODRUM_BUILD)
read_db $build_dir/$stage.odb
set unit [[ord::get_db] getDbuPerMicron]

set found {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set guide_x {}
    set guide_y {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend guide_x [$box xMin] [$box xMax]
        lappend guide_y [$box yMin] [$box yMax]
    }
    set pin_x {}
    set pin_y {}
    set diodes 0
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq $diode_master} {
            incr diodes
            continue
        }
        lassign [$iterm getAvgXY] placed x y
        if {$placed} {
            lappend pin_x $x
            lappend pin_y $y
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            set box [$bpin getBBox]
            lappend pin_x [$box xMin]
            lappend pin_y [$box yMin]
        }
    }
    if {![llength $guide_x] || [llength $pin_x] < 2} continue
    set beyond [expr {double([tcl::mathfunc::max {*}$guide_x] - [tcl::mathfunc::min {*}$guide_x]
                           - [tcl::mathfunc::max {*}$pin_x] + [tcl::mathfunc::min {*}$pin_x]
                           + [tcl::mathfunc::max {*}$guide_y] - [tcl::mathfunc::min {*}$guide_y]
                           - [tcl::mathfunc::max {*}$pin_y] + [tcl::mathfunc::min {*}$pin_y]) / $unit}]
    if {$beyond > $detour_report_reach} { lappend found [list $beyond [$net getName] $diodes] }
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
