# ============================================================================
# antenna_gds_names.tcl : the instance under each gate of an antenna report
# ============================================================================
#
# openroad -exit scripts/antenna_gds_names.tcl with ANTENNA_ODB (the routed
# database of the GDS's level) and ANTENNA_TSV (report.tsv of
# antenna_gds.py) in the environment. Writes report_named.tsv beside it with
# the name and master of the instance whose outline holds each gate, or
# "none" where no instance does.

read_db $::env(ANTENNA_ODB)
set block [ord::get_db_block]
set unit  [$block getDefUnits]
set tsv   $::env(ANTENNA_TSV)

# Instances by 20 um bin of their outline
set bin [expr {20 * $unit}]
set bins [dict create]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    for {set i [expr {[$box xMin] / $bin}]} {$i <= [$box xMax] / $bin} {incr i} {
        for {set j [expr {[$box yMin] / $bin}]} {$j <= [$box yMax] / $bin} {incr j} {
            dict lappend bins "$i,$j" $inst
        }
    }
}

set in  [open $tsv]
set out [open [file rootname $tsv]_named.tsv w]
gets $in header
puts $out "$header\tinstance\tmaster"
set rows 0
while {[gets $in line] >= 0} {
    lassign [split $line \t] stage x y
    set px [expr {round($x * $unit)}]
    set py [expr {round($y * $unit)}]
    set found none
    set master none
    set key "[expr {$px / $bin}],[expr {$py / $bin}]"
    if {[dict exists $bins $key]} {
        foreach inst [dict get $bins $key] {
            set box [$inst getBBox]
            if {$px >= [$box xMin] && $px <= [$box xMax] && $py >= [$box yMin] && $py <= [$box yMax]} {
                set found  [$inst getName]
                set master [[$inst getMaster] getName]
                break
            }
        }
    }
    puts $out "$line\t$found\t$master"
    incr rows
}
close $in
close $out
puts "antenna names: $rows gates named in [file rootname $tsv]_named.tsv"
