# ============================================================================
# repair.tcl : top-level port buffers, electrical and setup repair
# ============================================================================

source flow/bodrum/settings.tcl
source flow/common/session.tcl
source flow/bodrum/views.tcl
source flow/common/repair.tcl
set start [clock milliseconds]

open_top_stage $build_dir/place_global.odb

# One tie cell beside each load. Synthesis leaves a single tie driving every
# unused feedthrough input of the sectors, about 300 pins across the die.
set tie_library [get_name [get_property [lindex [get_lib_cells */$tie_master] 0] library]]
repair_tie_fanout -separation $tie_separation $tie_library/$tie_master/LO
repair_tie_fanout -separation $tie_separation $tie_library/$tie_master/HI
estimate_parasitics -placement

buffer_ports -inputs -outputs -buffer_cell $port_buffer

# ----------------------------------------------------------------------------
# Macro pin buffers
# ----------------------------------------------------------------------------

# A sector or SRAM input is taken as a gate of 0.06 um2 with no diode, so
# more than a few tens of microns of met3 on it breaks the antenna rule, and
# no diode can lift the limit far enough for the 720 um halo links. An
# output is taken as no diffusion at all (antenna_lef.sh), since the driver
# inside may join the pin only on a higher metal than the top's wire, and so
# a long wire from it is judged with the gates at its far end alone. Every
# macro pin whose net reaches further than the limit below gets a buffer of
# its own beside the pin, and the long wire ends on that buffer (an input)
# or starts from its diffusion (an output) instead.
proc net_span {net} {
    set box ""
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} continue
        if {$box eq ""} { set box [list $x $y $x $y]; continue }
        lassign $box x0 y0 x1 y1
        set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
    }
    foreach bterm [$net getBTerms] {
        set pin [[lindex [$bterm getBPins] 0] getBBox]
        lassign $box x0 y0 x1 y1
        set box [list [expr {min($x0, [$pin xMin])}] [expr {min($y0, [$pin yMin])}] \
                      [expr {max($x1, [$pin xMax])}] [expr {max($y1, [$pin yMax])}]]
    }
    lassign $box x0 y0 x1 y1
    return [expr {($x1 - $x0) + ($y1 - $y0)}]
}

proc driven_by_tie {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[$iterm getInst] getMaster] eq [[ord::get_db] findMaster $::tie_master]} { return 1 }
    }
    return 0
}

set block  [ord::get_db_block]
set unit   [[ord::get_db] getDbuPerMicron]
set master [[ord::get_db] findMaster $macro_pin_buffer]
set reach  [expr {round($macro_pin_reach * $unit)}]
set step   [expr {round($macro_pin_inset * $unit)}]
set added  [dict create input 0 output 0]
foreach macro [concat [instances_of $sector_master] [instances_of $sram_master]] {
    set outline [$macro getBBox]
    foreach iterm [$macro getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        if {[$iterm isInputSignal]} {
            set kind input
        } elseif {[$iterm isOutputSignal]} {
            set kind output
        } else {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [driven_by_tie $net]} continue
        if {[net_span $net] <= $reach} continue

        # Just outside the macro edge nearest the pin
        lassign [$iterm getAvgXY] found x y
        set edges [list [expr {$x - [$outline xMin]}] [expr {[$outline xMax] - $x}] \
                        [expr {$y - [$outline yMin]}] [expr {[$outline yMax] - $y}]]
        set nearest [lsearch -exact $edges [tcl::mathfunc::min {*}$edges]]
        switch $nearest {
            0 { set x [expr {[$outline xMin] - $step - [$master getWidth]}] }
            1 { set x [expr {[$outline xMax] + $step}] }
            2 { set y [expr {[$outline yMin] - $step - [$master getHeight]}] }
            3 { set y [expr {[$outline yMax] + $step}] }
        }

        # The macro pin moves to a short net of its own, which the buffer
        # drives (input) or takes (output); the buffer keeps the long net.
        set name   [regsub -all {[.\[\]/]} "[$macro getName]_[[$iterm getMTerm] getName]" _]
        set buffer [odb::dbInst_create $block $master macro_${kind}_$name]
        set inner  [odb::dbNet_create $block macro_${kind}_net_$name]
        $iterm disconnect
        $iterm connect $inner
        if {$kind eq "input"} {
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $inner
        } else {
            [$buffer findITerm A] connect $inner
            [$buffer findITerm X] connect $net
        }
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        dict incr added $kind
    }
}
global_connect
puts "macro pins: [dict get $added input] input and [dict get $added output] output buffers beside sector and SRAM pins"
estimate_parasitics -placement

repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $max_wire_length

# The registers beside a port take it straight from the pin. For the far
# loads of hresetn repair puts a repeater at the pin, and through it the
# fabric reset synchronizer lost 0.28 ns of its bound at ss, where the
# input delay and the fabric clock latency leave under half a nanosecond.
foreach {port pattern} $pin_registers {
    set port_net [[$block findBTerm $port] getNet]
    foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        set data [$inst findITerm D]
        if {$data eq "NULL" || [$data getNet] eq "NULL" || [$data getNet] eq $port_net} continue
        set driver [[$data getNet] getFirstOutput]
        if {$driver eq "NULL" || ![[[$driver getInst] getMaster] isCore]} continue
        set source [[$driver getInst] findITerm A]
        if {$source eq "NULL" || [$source getNet] ne $port_net} continue
        $data disconnect
        $data connect $port_net
        puts "pin registers: [$inst getName] on $port directly"
    }
}
repair_setup_placed

close_stage $build_dir/repair.odb
puts "repair: [stage_time $start]"
