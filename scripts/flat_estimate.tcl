# ============================================================================
# flat_estimate.tcl : provisional netlist and SPEF of one level
# ============================================================================

# Stands in for a sign-off run's layout/final.v and parasitics/CORNER.spef
# while a level has no routed database. The parasitics are the global
# router's estimates, scaled by corner as in the level's own flow.

set level    $::env(FLAT_LEVEL)
set database $::env(FLAT_DB)
set out      $::env(FLAT_OUT)
if {![file exists $database]} { error "flat_estimate: $database is missing" }

source flow/$level/settings.tcl
source flow/common/session.tcl
source flow/common/corners.tcl
if {$level eq "bodrum"} { source flow/$level/views.tcl }

# The top's flow loads ss and ff; flat timing also needs tt.
if {[info exists view_corners]} { set corners $view_corners }
set threads [expr {[info exists ::env(FLAT_THREADS)] ? $::env(FLAT_THREADS) : 2}]

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

read_views
if {$level eq "bodrum"} { read_macro_views }
read_db $database
set_corner_rc

# ----------------------------------------------------------------------------
# Netlist and parasitics
# ----------------------------------------------------------------------------

file mkdir $out/layout $out/parasitics
write_verilog -remove_cells [list {*}$fill_masters $tap_master] $out/layout/final.v

# Routed databases are extracted, global-routed ones estimated from guides.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
}
# One corner a session, since extraction holds one corner at a time
set corner $::env(FLAT_CORNER)
if {$routed} {
    extract_corner $corner
    write_spef $out/parasitics/$corner.spef
} else {
    estimate_parasitics -global_routing -spef_file $out/parasitics/estimate.spef
    foreach name [dict keys $corners] {
        if {$name eq $corner} {
            file rename -force $out/parasitics/estimate_$name.spef $out/parasitics/$name.spef
        } else {
            file delete $out/parasitics/estimate_$name.spef
        }
    }
}

if {![file exists $out/parasitics/$corner.spef]} {
    error "flat_estimate: no parasitics written for $corner"
}

set file [open $out/source.txt w]
puts $file "$database [clock format [file mtime $database] -format {%Y-%m-%d %H:%M:%S}] [expr {$routed ? {extracted} : {global-route estimate}}]"
close $file
puts "flat_estimate: $level from $database ([expr {$routed ? {extracted} : {global-route estimate}}]) in $out"
