# ============================================================================
# flat_bus_plan.tcl : routed length, layers and stations of each bus
# ============================================================================

# Run from the project's root in openroad. The sector pass measures the
# feedthroughs inside the partition, the top pass every bus between the
# levels and adds the feedthroughs that it crosses.

set level    $::env(BUS_LEVEL)
set database $::env(BUS_DB)
set out      $::env(BUS_OUT)
if {![file exists $database]} { error "bus plan: $database is missing" }

source flow/$level/settings.tcl
source flow/common/session.tcl
source flow/common/corners.tcl
if {$level eq "bodrum"} { source flow/bodrum/views.tcl }
set threads 1

read_views
if {$level eq "bodrum"} { read_macro_views }
read_db $database
set block [ord::get_db_block]
file mkdir $out

# ----------------------------------------------------------------------------
# Routes
# ----------------------------------------------------------------------------

# Detailed wires where they exist, otherwise the global router's routes,
# which the estimate loads from the database's guides.
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} { set routed 1; break }
}
if {!$routed} {
    set_corner_rc
    estimate_parasitics -global_routing
}
set source_line "$database, [clock format [file mtime $database] -format {%Y-%m-%d %H:%M}], [expr {$routed ? {detailed route} : {global route}}]"
puts "bus plan: $source_line"

# Routed length of each net in um: {net {total layer_lengths}}
# A net inside one routing cell has no global route and counts as 0.
proc net_length {lengths net} {
    set name [$net getName]
    if {[dict exists $lengths $name]} { return [dict get $lengths $name] }
    return {0.0 {}}
}

# The router's own report, called by net object, because get_nets reads
# the bus brackets in these names as patterns
proc net_lengths {nets file} {
    global routed
    grt::create_wl_report_file $file 1
    foreach net $nets { grt::report_net_wire_length $net [expr {!$routed}] $routed 1 $file }
    set handle [open $file]
    set lines [split [string trim [read $handle]] \n]
    close $handle
    set columns [regexp -all -inline {\S+} [lindex $lines 0]]
    set lengths {}
    foreach line [lrange $lines 1 end] {
        set fields [regexp -all -inline {\S+} $line]
        set layers {}
        foreach column $columns value $fields {
            if {[regexp {^(\w+)_wl$} $column -> layer] && $layer ne "total" && $value > 0} { dict set layers $layer $value }
        }
        dict set lengths [lindex $fields 1] [list [lindex $fields 2] $layers]
    }
    return $lengths
}

# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------

proc sequential {master} {
    return [regexp {__(s?e?df|dl[xr]|s?dlclkp)} [$master getName]]
}

proc output_terms {inst} {
    set terms {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm getIoType] eq "OUTPUT" && $net ne "NULL" && [$net getSigType] eq "SIGNAL"} { lappend terms $iterm }
    }
    return $terms
}

proc position {term} {
    set box [$term getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Every sink that the target test accepts, reached from a driver through
# combinational cells and sector feedthroughs, never through a register:
# {sink nets distance feedthroughs}. The distance adds up the Manhattan
# hops from each driver to the next sink on the way. A bus with a station
# shows as unreached bits.
proc trace {start is_target} {
    set unit [[ord::get_db] getDbuPerMicron]
    set found {}
    set seen {}
    set stack [list [list $start {} 0 {}]]
    while {[llength $stack]} {
        lassign [lindex $stack end] driver nets distance feedthroughs
        set stack [lrange $stack 0 end-1]
        set net [$driver getNet]
        if {[dict exists $seen $net] || [llength $nets] > 40} continue
        dict set seen $net 1
        lappend nets $net
        lassign [position $driver] x y
        set sinks {}
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend sinks $bterm }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "INPUT"} { lappend sinks $iterm }
        }
        foreach sink $sinks {
            lassign [position $sink] sink_x sink_y
            set reach [expr {$distance + double(abs($sink_x - $x) + abs($sink_y - $y)) / $unit}]
            if {[{*}$is_target $sink]} {
                lappend found [list $sink $nets $reach $feedthroughs]
                continue
            }
            if {[string match *dbBTerm* $sink]} continue
            set inst   [$sink getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} {
                set pin [[$sink getMTerm] getName]
                if {[regsub {_thru_in} $pin {_thru_out} through]} {
                    set next [$inst findITerm $through]
                    if {[$next getNet] ne "NULL"} {
                        lappend stack [list $next $nets $reach [list {*}$feedthroughs [list [$inst getName] $pin $through]]]
                    }
                }
                continue
            }
            if {[sequential $master]} continue
            foreach next [output_terms $inst] { lappend stack [list $next $nets $reach $feedthroughs] }
        }
    }
    return $found
}

proc term_name {term} {
    if {[string match *dbBTerm* $term]} { return [$term getName] }
    return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

# ----------------------------------------------------------------------------
# Sector pass: feedthroughs inside the partition
# ----------------------------------------------------------------------------

proc thru_output {term} {
    return [expr {[string match *dbBTerm* $term] && [string match *_thru_out* [$term getName]]}]
}

if {$level eq "sector"} {
    set paths {}
    set nets_used {}
    foreach bterm [$block getBTerms] {
        if {![string match *_thru_in* [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
        foreach hit [trace $bterm thru_output] {
            lassign $hit sink nets distance
            lappend paths [list [$bterm getName] [$sink getName] $nets $distance]
            lappend nets_used {*}$nets
        }
    }
    set lengths [net_lengths [lsort -unique $nets_used] $out/sector_nets.csv]
    set file [open $out/feedthroughs.tsv w]
    puts $file "# $source_line"
    foreach path $paths {
        lassign $path input output nets distance
        set total 0.0
        set layers {}
        foreach net $nets {
            lassign [net_length $lengths $net] length by_layer
            set total [expr {$total + $length}]
            lappend layers {*}[dict keys $by_layer]
        }
        puts $file [join [list $input $output [format %.1f $total] [format %.1f $distance] \
            [join [lsort -unique $layers] ,] [expr {[llength $nets] - 1}]] \t]
    }
    close $file
    puts "bus plan: [llength $paths] feedthroughs written to $out/feedthroughs.tsv"
    exit 0
}

# ----------------------------------------------------------------------------
# Top pass: buses between the levels
# ----------------------------------------------------------------------------

# Feedthrough lengths inside the sector, by input port
set inside {}
set feedthrough_file $::env(BUS_FEEDTHROUGHS)
set handle [open $feedthrough_file]
foreach line [split [read $handle] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign [split $line \t] input output length distance layers
    dict set inside $input [list $length $distance [split $layers ,]]
}
close $handle

proc index_of {name} {
    regexp $::index_pattern $name -> index
    return $index
}

proc on_sector {term patterns} {
    if {[string match *dbBTerm* $term]} { return "" }
    set inst [$term getInst]
    if {[[$inst getMaster] getName] ne $::sector_master} { return "" }
    set pin [[$term getMTerm] getName]
    foreach pattern $patterns { if {[string match $pattern $pin]} { return [index_of [$inst getName]] } }
    return ""
}

proc on_sram {term patterns} {
    if {[string match *dbBTerm* $term]} { return "" }
    set inst [$term getInst]
    if {[[$inst getMaster] getName] ne $::sram_master} { return "" }
    set pin [[$term getMTerm] getName]
    foreach pattern $patterns { if {[string match $pattern $pin]} { return [index_of [$inst getName]] } }
    return ""
}

# Data pins only, so that scan stitching and clock gate enables do not count
proc register_in {term unit} {
    if {[string match *dbBTerm* $term] || [[$term getMTerm] getName] ne "D"} { return 0 }
    set inst [$term getInst]
    return [expr {[string match $unit.* [$inst getName]] && [sequential [$inst getMaster]]}]
}

proc map_target   {term} { expr {[on_sector $term {map_in_*}] ne ""} }
proc halo_target  {term} { expr {[on_sector $term {halo_*_in*}] ne ""} }
proc port0_target {term} { expr {[on_sram $term {addr0* csb0 din0* web0}] ne ""} }
proc port1_target {term} { expr {[on_sram $term {addr1* csb1}] ne ""} }
proc desc_target  {term} { expr {[port0_target $term] || [port1_target $term] || [register_in $term u_shape_classifier]} }
proc topology_target {term} { register_in $term u_topology_unit }

proc register_outputs {unit pattern} {
    set terms {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![string match $unit.* $name] || ![regexp $pattern $name] || ![sequential [$inst getMaster]]} continue
        foreach term [output_terms $inst] { lappend terms [list $name $term] }
    }
    return $terms
}

proc sector_outputs {patterns} {
    set terms {}
    foreach inst [instances_of $::sector_master] {
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
            foreach pattern $patterns {
                if {[string match $pattern $pin]} { lappend terms [list "[$inst getName]/$pin" $iterm] }
            }
        }
    }
    return $terms
}

# Hits: {row source sink nets distance feedthroughs}
set hits {}
proc collect {row_of starts is_target} {
    foreach start $starts {
        lassign $start source term
        foreach hit [trace $term $is_target] {
            lassign $hit sink nets distance feedthroughs
            set row [{*}$row_of $source $sink]
            if {$row ne ""} { lappend ::hits [list $row $source [term_name $sink] $nets $distance $feedthroughs] }
        }
    }
}

proc map_row {source sink} {
    set to [on_sector $sink {map_in_*}]
    if {[on_sector $sink {map_in_data*}] eq ""} { return "map valid and half to sector $to" }
    return "map slices to sector $to"
}

proc desc_row {source sink} {
    regexp $::index_pattern $source -> from
    if {[set sram [on_sram $sink {addr0* csb0 din0* web0}]] ne ""} { return "descriptors of sector $from to SRAM $sram port 0" }
    if {[set sram [on_sram $sink {addr1* csb1}]] ne ""} { return "descriptors of sector $from to SRAM $sram port 1" }
    return "descriptors of sector $from to the lookup registers"
}

proc halo_row {source sink} {
    regexp $::index_pattern $source -> from
    set to [on_sector $sink {halo_*_in*}]
    return "halo link [join [lsort -integer [list $from $to]] -]"
}

proc bunch_row {source sink} {
    if {[regexp {pixel_count} $source]} { return "pixel count to topology" }
    return "bunch ID and framing to topology"
}

proc template_row {source sink} {
    return "template port to SRAM [on_sram $sink {addr0* csb0 din0* web0}] port 0"
}

collect map_row      [register_outputs u_map_input {slice_}] map_target
collect desc_row     [sector_outputs {desc_valid* desc_data* desc_overflow*}] desc_target
collect halo_row     [sector_outputs {halo_*_out*}] halo_target
collect bunch_row    [register_outputs u_map_input {bunch_bcid|bunch_framing|marker_q|pixel_count}] topology_target
collect template_row [register_outputs u_register_block {.}] port0_target

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

set nets_used {}
foreach hit $hits { lappend nets_used {*}[lindex $hit 3] }
set lengths [net_lengths [lsort -unique $nets_used] $out/top_nets.csv]

# Each sink takes its longest way from any source; a row gives the range
# over its sinks. Lengths are the routed wire of every net on the way,
# branches included, and the distance the sum of the driver-to-sink hops.
set sinks {}
set bits [open $out/bus_plan_bits.tsv w]
puts $bits [join {bus source sink routed_um distance_um layers feedthrough top_cells} \t]
foreach hit $hits {
    lassign $hit row source sink nets distance feedthroughs
    set length 0.0
    set layers {}
    foreach net $nets {
        lassign [net_length $lengths $net] net_length by_layer
        set length [expr {$length + $net_length}]
        lappend layers {*}[dict keys $by_layer]
    }
    set crossed {}
    foreach feedthrough $feedthroughs {
        lassign $feedthrough inst input
        lassign [dict get $inside $input] inner_length inner_distance inner_layers
        set length   [expr {$length + $inner_length}]
        set distance [expr {$distance + $inner_distance}]
        lappend crossed $inst
        lappend layers {*}$inner_layers
    }
    puts $bits [join [list $row $source $sink [format %.1f $length] [format %.1f $distance] \
        [join [lsort -unique $layers] ,] [join $crossed ,] [expr {[llength $nets] - 1 - [llength $feedthroughs]}]] \t]
    set key [list $row $sink]
    if {![dict exists $sinks $key] || $length > [lindex [dict get $sinks $key] 0]} {
        dict set sinks $key [list $length $distance [lsort -unique $layers] [lsort -unique $crossed] [expr {[llength $nets] - 1 - [llength $feedthroughs]}]]
    }
}

close $bits

set rows {}
dict for {key figures} $sinks {
    dict lappend rows [lindex $key 0] $figures
}

proc range {values format} {
    return "[format $format [tcl::mathfunc::min {*}$values]] [format $format [tcl::mathfunc::max {*}$values]]"
}

set file [open $out/bus_plan.txt w]
puts $file "# $source_line"
set heading [format "%-48s %5s %13s %13s %-30s %-12s %s" bus bits "routed um" "distance um" layers feedthrough "top cells"]
puts $file $heading
puts $heading
foreach row [lsort -dictionary [dict keys $rows]] {
    set entries [dict get $rows $row]
    set layers {}
    set crossed {}
    foreach entry $entries {
        lappend layers {*}[lindex $entry 2]
        lappend crossed {*}[lindex $entry 3]
    }
    set line [format "%-48s %5d %13s %13s %-30s %-12s %s" $row [llength $entries] \
        [range [lmap entry $entries { lindex $entry 0 }] %.0f] [range [lmap entry $entries { lindex $entry 1 }] %.0f] \
        [join [lsort -unique $layers] ,] [expr {[llength $crossed] ? [join [lsort -unique $crossed] ,] : "none"}] \
        [range [lmap entry $entries { lindex $entry 4 }] %d]]
    puts $file $line
    puts $line
}
close $file
