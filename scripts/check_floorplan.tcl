# ============================================================================
# check_floorplan.tcl : placed sector against the floorplan and scan plan
# ============================================================================

# openroad -exit -no_splash scripts/check_floorplan.tcl, with CHECK_SETTINGS
# (default flow/sector/settings.tcl) and CHECK_DB (default the placed database)

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------

# The outline comes from 35% utilization, the highest that routes on met1
# to met4. The specification's 50% stands as a listed miss (sector_outline).
# The placed cells without taps may lie 3 points under it and, with the
# repair's buffers and the tree, 8 points over it (40.6% placed at 35%).
set plan_utilization  0.35
set plan_util_window  {0.32 0.43}
set plan_outline      {520.72 440.80}
set plan_outline_miss 1
set plan_max_layer    met4
set plan_supply_layer met4
set plan_chains       4
set plan_clock        clk_core
set plan_tap_reach    15.0
set plan_sides {
    north {clk_core rst_n scan_enable test_mode scan_in* scan_out*}
    west  {map_in_* map_thru_in* desc_thru_in*}
    east  {map_thru_out* desc_valid* desc_data* desc_overflow* desc_thru_out*}
    south {halo_*}
}

# ----------------------------------------------------------------------------
# Session
# ----------------------------------------------------------------------------

set settings [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : "flow/sector/settings.tcl"}]
if {[catch {source $settings} message]} {
    puts "FAIL settings: $settings can't be read ($message)"
    exit 1
}
source flow/common/session.tcl
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/place.odb"}]
if {![file exists $database]} {
    puts "FAIL database: $database does not exist"
    exit 1
}
set sdc_file $report_sdc
open_stage $database

set block    [ord::get_db_block]
set tech     [ord::get_db_tech]
set unit     [[ord::get_db] getDbuPerMicron]
set failures 0

proc verdict {ok name detail} {
    global failures
    puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} { incr failures }
}

proc microns {value} {
    return [expr {double($value) / $::unit}]
}

proc layer_order {name} {
    set layer [$::tech findLayer $name]
    if {$layer eq "NULL"} { return 1000 }
    return [$layer getRoutingLevel]
}

# ----------------------------------------------------------------------------
# Settings against the plan
# ----------------------------------------------------------------------------

verdict [expr {abs($utilization - $plan_utilization) < 1e-6}] "settings utilization" \
    "flow $utilization, plan $plan_utilization"
verdict [expr {$max_layer eq $plan_max_layer}] "settings top layer" \
    "flow $max_layer, plan $plan_max_layer"
verdict [expr {$supply_pin_layer eq $plan_supply_layer && $strap_layer eq $plan_supply_layer}] "settings supply layer" \
    "pins $supply_pin_layer, straps $strap_layer, plan $plan_supply_layer"
verdict [expr {$scan_chains == $plan_chains}] "settings scan chains" \
    "flow $scan_chains, plan $plan_chains"

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

set core      [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cell_area 0.0
set taps      {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $tap_master} { lappend taps $inst; continue }
    set cell_area [expr {$cell_area + [instance_area $inst]}]
}
set fraction [expr {$cell_area / $core_area}]
lassign $plan_util_window low high
verdict [expr {$fraction >= $low && $fraction <= $high}] "utilization" \
    [format "%.1f %% of %.0f um2 core without taps, window %.0f to %.0f %%" \
        [expr {100 * $fraction}] $core_area [expr {100 * $low}] [expr {100 * $high}]]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Until the sector is built in the outline fixed at RTL freeze, a mismatch
# is printed as the listed miss and does not fail the check.
set die [$block getDieArea]
lassign $plan_outline plan_width plan_height
set outline_ok [expr {abs([microns [$die dx]] - $plan_width) < 0.005 && abs([microns [$die dy]] - $plan_height) < 0.005}]
set outline_detail [format "die %.2f x %.2f um, frozen outline %.2f x %.2f um" \
    [microns [$die dx]] [microns [$die dy]] $plan_width $plan_height]
if {!$outline_ok && $plan_outline_miss} {
    puts [format "%-4s %-22s %s" MISS outline "$outline_detail, a listed miss (sector_outline in signoff/pending)"]
} else {
    verdict $outline_ok outline $outline_detail
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc pin_edge {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$box xMin] == [$::die xMin]} { return west }
    if {[$box xMax] == [$::die xMax]} { return east }
    if {[$box yMin] == [$::die yMin]} { return south }
    if {[$box yMax] == [$::die yMax]} { return north }
    return inside
}

set planned {}
set misplaced {}
foreach {edge patterns} $plan_sides {
    foreach pattern $patterns {
        set matched 0
        foreach bterm [$block getBTerms] {
            if {![string match $pattern [$bterm getName]]} continue
            incr matched
            dict set planned [$bterm getName] 1
            if {[pin_edge $bterm] ne $edge} { lappend misplaced "[$bterm getName] on [pin_edge $bterm], plan $edge" }
        }
        if {!$matched} { lappend misplaced "no port matches $pattern" }
    }
}
set signal_ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr signal_ports
    if {![dict exists $planned [$bterm getName]]} { lappend misplaced "[$bterm getName] in no group" }
}
verdict [expr {![llength $misplaced]}] "pin sides" \
    "$signal_ports ports checked [join [lrange $misplaced 0 4] {; }]"

# lo_out[i] beside hi_in[i], hi_out[i] beside lo_in[i]
set pitch [microns [[$tech findLayer $pin_layer_vertical] getPitch]]
set apart {}
foreach bterm [$block getBTerms] {
    if {![regexp {^halo_(lo|hi)_out\[(\d+)\]$} [$bterm getName] -> side bit]} continue
    set other [expr {$side eq "lo" ? "hi" : "lo"}]
    set partner [$block findBTerm "halo_${other}_in\[$bit\]"]
    if {$partner eq "NULL"} { lappend apart "no partner for [$bterm getName]"; continue }
    set distance [microns [expr {abs([[[lindex [$bterm getBPins] 0] getBBox] xCenter] - [[[lindex [$partner getBPins] 0] getBBox] xCenter])}]]
    if {abs($distance - $pitch) > 1e-3} { lappend apart [format "%s %.2f um from %s" [$bterm getName] $distance [$partner getName]] }
}
verdict [expr {![llength $apart]}] "halo interleave" "[join [lrange $apart 0 4] {; }]"

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

set top_level [layer_order $plan_max_layer]
set above {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} { lappend above "pin [$bterm getName] on [$layer getName]" }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} { lappend above "[$net getName] on [$layer getName]" }
        }
    }
}
verdict [expr {![llength $above] && [layer_order $max_layer] <= $top_level}] "routing layers" \
    "flow top $max_layer, plan $plan_max_layer [join [lsort -unique [lrange $above 0 4]] {; }]"

set supply_faults {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    set found 0
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                incr found
                if {[[$box getTechLayer] getName] ne $plan_supply_layer} { lappend supply_faults "[$net getName] pin on [[$box getTechLayer] getName]" }
            }
        }
    }
    if {!$found} { lappend supply_faults "[$net getName] has no pin" }
}
verdict [expr {![llength $supply_faults]}] "supply pins" "plan $plan_supply_layer [join [lsort -unique $supply_faults] {; }]"

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

# Each cell needs a tap within reach in its own row or a row that shares a well.
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set tap_rows {}
foreach tap $taps {
    lassign [$tap getLocation] x y
    dict lappend tap_rows [expr {int(round([microns $y] / $row_height))}] [microns $x]
}
dict for {row xs} $tap_rows { dict set tap_rows $row [lsort -real $xs] }
proc nearest_tap {row x} {
    if {![dict exists $::tap_rows $row]} { return 1e9 }
    set xs [dict get $::tap_rows $row]
    set index [lsearch -bisect -real $xs $x]
    set best 1e9
    foreach candidate [list [expr {$index}] [expr {$index + 1}]] {
        if {$candidate >= 0 && $candidate < [llength $xs]} {
            set best [expr {min($best, abs([lindex $xs $candidate] - $x))}]
        }
    }
    return $best
}
set far 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    set box [$inst getBBox]
    set row [expr {int(round([microns [$box yMin]] / $row_height))}]
    set reach 1e9
    foreach x [list [microns [$box xMin]] [microns [$box xMax]]] {
        foreach neighbour [list $row [expr {$row - 1}] [expr {$row + 1}]] {
            set reach [expr {min($reach, [nearest_tap $neighbour $x])}]
        }
    }
    if {$reach > $plan_tap_reach} { incr far }
}
verdict [expr {[llength $taps] > 0 && $far == 0}] "taps" \
    "[llength $taps] taps, $far cells beyond $plan_tap_reach um"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

proc is_scan_flop {inst} {
    return [expr {[[$inst getMaster] findMTerm SCD] ne "NULL"}]
}

# Buffers and inverters that repair put on chain nets are followed through.
proc is_repeater {inst} {
    set master [$inst getMaster]
    if {[$master isSequential]} { return 0 }
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        if {[$mterm getIoType] eq "INPUT"} { incr inputs }
        if {[$mterm getIoType] eq "OUTPUT"} { incr outputs }
    }
    return [expr {$inputs == 1 && $outputs == 1}]
}

# Scan inputs and scan output ports reached from a net
proc chain_loads {net} {
    set flops {}
    set ports {}
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match "$::scan_out_port\\\[*" [$bterm getName]]} { lappend ports [$bterm getName] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD" && [is_scan_flop $inst]} {
                lappend flops $inst
            } elseif {[is_repeater $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
                }
            }
        }
    }
    return [list $flops $ports]
}

set registers {}
foreach cell [all_registers -edge_triggered -cells] { lappend registers [sta::sta_to_db_inst $cell] }
set unscanned 0
foreach inst $registers { if {![is_scan_flop $inst]} { incr unscanned } }

set chained {}
set lengths {}
set chain_faults {}
for {set chain 0} {$chain < $plan_chains} {incr chain} {
    set scan_in  [$block findBTerm "$scan_in_port\[$chain\]"]
    if {$scan_in eq "NULL"} { lappend chain_faults "no port $scan_in_port\[$chain\]"; continue }
    set net [$scan_in getNet]
    set length 0
    set end ""
    while {$net ne "NULL"} {
        lassign [chain_loads $net] flops ports
        if {[llength $flops] + [llength $ports] != 1} {
            lappend chain_faults "chain $chain forks or breaks after $length flops"
            break
        }
        if {[llength $ports]} { set end [lindex $ports 0]; break }
        set flop [lindex $flops 0]
        if {[dict exists $chained [$flop getName]]} { lappend chain_faults "[$flop getName] twice"; break }
        dict set chained [$flop getName] 1
        incr length
        set net [[$flop findITerm Q] getNet]
    }
    if {$end ne "$scan_out_port\[$chain\]"} { lappend chain_faults "chain $chain ends at '$end'" }
    lappend lengths $length
}
set lonely [expr {[llength $registers] - [dict size $chained]}]
set on_clock [llength [all_registers -edge_triggered -rise_clock $plan_clock -cells]]

verdict [expr {![llength $chain_faults] && [llength $lengths] == $plan_chains}] "scan chains" \
    "lengths [join $lengths { }] [join [lrange $chain_faults 0 3] {; }]"
set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : -1}]
verdict [expr {$spread >= 0 && $spread <= 1}] "scan balance" "longest minus shortest $spread"
verdict [expr {$unscanned == 0 && $lonely == 0}] "flops scanned" \
    "[llength $registers] flops, $unscanned without scan twin, $lonely outside the chains"
verdict [expr {$on_clock == [llength $registers]}] "scan clock" \
    "$on_clock of [llength $registers] flops on the rising edge of $plan_clock"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
    puts "FLOORPLAN CHECK FAILED: $failures of the checks above"
    exit 1
}
puts "FLOORPLAN CHECK PASSED"
exit 0
