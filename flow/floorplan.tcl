source flow/settings.tcl
source flow/setup.tcl
source flow/lib/odb.tcl
source flow/lib/pins.tcl
source flow/scan.tcl
set out $build_dir/floorplan
file mkdir $out

# SCAN FLOPS
# Swapped before sizing, so the core is sized for the scan netlist.
set scan_flops [scan_replace]
puts "scan flops: $scan_flops"

# CLOCK PATH VT
foreach inst [[block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    foreach prefix $clock_cells {
        if {[string match $prefix.* $name] && [regexp {^(.*)_ASAP7_75t_[A-Z]+$} $master -> base]} {
            set vt [expr {[regexp {^(DFF|SDF)} $base] ? "L" : "SL"}]
            $inst swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_$vt]
        }
    }
}

# CORE SIZE
set cell_area 0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
    if {[is_macro $inst]} {
        set macro_area [expr {$macro_area + [cell_area $inst]}]
    } else {
        set cell_area [expr {$cell_area + [cell_area $inst]}]
    }
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# MACROS
set core_left $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_bottom $core_margin
set core_top [expr {$core_margin + $core_height}]
foreach {name edge anchor offset orient} $macros {
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} {
        error "macro $name not in the netlist"
    }
    set origin [expr {$anchor eq "east" ? $core_right : ($core_left + $core_right) / 2.0}]
    set x [snap [expr {$origin + $offset}] $site_width]
    set y [expr {$edge eq "south" ? $core_bottom : $core_top - $macro_height}]
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
}

# ROWS AND TAPS
# Rows are cut around each macro by its halo, which keeps cells clear of its pin edge.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1]

# PINS
foreach {patterns edge from to} $pin_groups {
    place_pin_group $patterns $edge $from $to
}

# POWER GRID
source flow/pdn.tcl

# REPORTS
write_area_report $out/area.rpt
set file [open $out/area.rpt a]
puts $file "scan_flops $scan_flops"
close $file

write_db $out/$design.odb
