# ============================================================================
# pins.tcl : port placement by edge and track
# ============================================================================

# Bits of a bus or a single port, least significant first
proc bus_bits {pattern} {
    set keyed {}
    foreach port [get_ports $pattern] {
        set name [get_full_name $port]
        set bit 0
        regexp {\[(\d+)\]$} $name -> bit
        lappend keyed [list [regsub {\[\d+\]$} $name ""] $bit $name]
    }
    set names {}
    foreach item [lsort -integer -index 1 [lsort -index 0 $keyed]] { lappend names [lindex $item 2] }
    return $names
}

# Track positions on one axis of a layer, in microns
proc track_grid {layer axis} {
    set block [ord::get_db_block]
    set unit  [[ord::get_db] getDbuPerMicron]
    set grid  [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set positions {}
    foreach value [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}] {
        lappend positions [expr {double($value) / $unit}]
    }
    return $positions
}

# Index of the first track at or above a coordinate
proc track_index {tracks coordinate} {
    set index 0
    foreach value $tracks {
        if {$value >= $coordinate - 1e-6} { return $index }
        incr index
    }
    error "pins: no track at or above $coordinate"
}

# Places one port on an edge of the die at a track of its layer.
proc place_edge_pin {name edge layer position depth} {
    set die   [[ord::get_db_block] getDieArea]
    set unit  [[ord::get_db] getDbuPerMicron]
    set xmax  [expr {double([$die xMax]) / $unit}]
    set ymax  [expr {double([$die yMax]) / $unit}]
    set width [expr {double([[[ord::get_db_tech] findLayer $layer] getWidth]) / $unit}]
    switch $edge {
        west  { set location [list [expr {$depth / 2}] $position];          set size [list $depth $width] }
        east  { set location [list [expr {$xmax - $depth / 2}] $position];  set size [list $depth $width] }
        south { set location [list $position [expr {$depth / 2}]];          set size [list $width $depth] }
        north { set location [list $position [expr {$ymax - $depth / 2}]];  set size [list $width $depth] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

proc is_repeater_cell {inst} {
    set master [$inst getMaster]
    if {[$master isSequential]} { return 0 }
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        switch [$mterm getIoType] { INPUT { incr inputs } OUTPUT { incr outputs } }
    }
    return [expr {$inputs == 1 && $outputs == 1}]
}

# Register that drives an output port, through buffers and inverters
proc port_register {bterm} {
    set net [$bterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        if {[[$driver getMaster] isSequential]} { return $driver }
        if {![is_repeater_cell $driver]} { return "" }
        set net "NULL"
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} { set net [$iterm getNet] }
        }
    }
    return ""
}

# Registers that drive the named outputs are placed beside their pins and held
# there (FIRM) through global placement; the caller releases them afterwards.
# Along the north and south edges the pins stand closer than a flop is wide,
# so successive registers step inward by a row.
proc place_port_registers {patterns inset {depth 4}} {
    set block [ord::get_db_block]
    set unit  [[ord::get_db] getDbuPerMicron]
    set core  [$block getCoreArea]
    set die   [$block getDieArea]
    set row   [[[lindex [$block getRows] 0] getSite] getHeight]
    set gap   [expr {int($inset * $unit)}]
    set held  {}
    set stacked 0
    foreach bterm [$block getBTerms] {
        set matched 0
        foreach pattern $patterns { if {[string match $pattern [$bterm getName]]} { set matched 1 } }
        if {!$matched} continue
        set register [port_register $bterm]
        if {$register eq ""} { error "pins: [$bterm getName] is not driven by a register" }
        if {[$register getPlacementStatus] eq "FIRM"} continue

        set pin    [[lindex [$bterm getBPins] 0] getBBox]
        set master [$register getMaster]
        set step   0
        if {[$pin yMin] == [$die yMin]} { set step [expr {($stacked % $depth) * $row}]; incr stacked }
        if {[$pin yMax] == [$die yMax]} { set step [expr {-($stacked % $depth) * $row}]; incr stacked }
        set x [expr {min(max([$pin xCenter] - [$master getWidth] / 2, [$core xMin] + $gap), [$core xMax] - [$master getWidth] - $gap)}]
        set y [expr {min(max([$pin yCenter] - [$master getHeight] / 2 + $step, [$core yMin] + $gap), [$core yMax] - [$master getHeight] - $gap)}]
        $register setLocation $x $y
        $register setPlacementStatus FIRM
        lappend held $register
    }
    puts "pins: [llength $held] port registers placed beside their pins"
    return $held
}

# Buffer beside an input pin that drives the pin's whole net. insert_buffer
# crashes on a net that a port drives, so the buffer is built in odb.
proc buffer_input_pin {bterm master_name inset} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set unit   [[ord::get_db] getDbuPerMicron]
    set net    [$bterm getNet]
    set name   [regsub -all {[\[\]]} [$bterm getName] _]
    set buffer [odb::dbInst_create $block $master "port_buffer_$name"]
    set inner  [odb::dbNet_create $block "port_net_$name"]
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $inner
    }
    foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect $net }
        if {[$iterm isOutputSignal]} { $iterm connect $inner }
    }
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set gap  [expr {int($inset * $unit)}]
    set x [expr {min(max([$pin xCenter], [$core xMin] + $gap), [$core xMax] - [$master getWidth] - $gap)}]
    set y [expr {min(max([$pin yCenter], [$core yMin] + $gap), [$core yMax] - [$master getHeight] - $gap)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}
