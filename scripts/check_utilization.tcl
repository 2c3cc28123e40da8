source flow/settings.tcl
source flow/lib/odb.tcl

set final_path [expr {[info exists ::env(UTIL_ODB)] ? $::env(UTIL_ODB) : "$build_dir/final/$design.odb"}]
set floorplan_path [expr {[info exists ::env(UTIL_FLOORPLAN_ODB)] ? $::env(UTIL_FLOORPLAN_ODB) : "$build_dir/floorplan/$design.odb"}]
set out [expr {[info exists ::env(UTIL_OUT)] ? $::env(UTIL_OUT) : "$build_dir/checks/utilization"}]
file mkdir $out
file delete $out/result.txt
set start [clock seconds]
set tolerance 0.01

# Standard cells and macros over the core. Taps, fillers and decaps are left out, so that
# the final figure stays comparable with the floorplan's, and taps are reported apart.
proc utilization {label path} {
    global lines
    if {![file exists $path]} {
        error "no database $path"
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set block [[$db getChip] getBlock]
    set scale [expr {double([$block getDbUnitsPerMicron])}]
    set cells 0.0
    set macros 0.0
    set physical 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / $scale / $scale}]
        switch -glob -- [$master getType] {
            BLOCK { set macros [expr {$macros + $area}] }
            CORE_WELLTAP - CORE_SPACER - CORE_ANTENNACELL - ENDCAP* { set physical [expr {$physical + $area}] }
            default { set cells [expr {$cells + $area}] }
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / $scale / $scale}]
    set ::core_size($label) [list [expr {[$core dx] / $scale}] [expr {[$core dy] / $scale}]]
    set value [expr {($cells + $macros) / $core_area}]
    lappend lines "FIGURE ${label}_database $path"
    lappend lines [format "FIGURE %s_core_um %.2fx%.2f" $label [expr {[$core dx] / $scale}] [expr {[$core dy] / $scale}]]
    lappend lines [format "FIGURE %s_core_area_um2 %.1f" $label $core_area]
    lappend lines [format "FIGURE %s_cell_area_um2 %.1f" $label $cells]
    lappend lines [format "FIGURE %s_macro_area_um2 %.1f" $label $macros]
    lappend lines [format "FIGURE %s_physical_only_area_um2 %.1f" $label $physical]
    lappend lines [format "FIGURE %s_utilization %.4f" $label $value]
    lappend lines [format "FIGURE %s_utilization_with_physical_only %.4f" $label [expr {($cells + $macros + $physical) / $core_area}]]
    odb::dbDatabase_destroy $db
    return $value
}

# The core is release 1.0's, which its first synthesis filled to the target. A later
# netlist must fit that outline at the target or below: the store gates added after 1.0
# removed hold muxes, and the outline stays for the drop-in.
proc judge {} {
    global floorplan_path final_path core_util core_width core_height tolerance lines
    lappend lines "FIGURE floorplan_target $core_util"
    lappend lines "FIGURE floorplan_tolerance $tolerance"
    lappend lines [format "FIGURE outline_core_um %.3fx%.3f" $core_width $core_height]
    set failures {}
    if {[catch {utilization floorplan $floorplan_path} planned]} {
        lappend failures $planned
    } else {
        lassign $::core_size(floorplan) width height
        if {abs($width - $core_width) > 0.001 || abs($height - $core_height) > 0.001} {
            lappend failures [format "floorplan core %.3f x %.3f um, outline %.3f x %.3f um" \
                $width $height $core_width $core_height]
        }
        if {$planned > $core_util + $tolerance + 1e-9} {
            lappend failures [format "floorplan utilization %.1f%%, over the target %.0f%% and %.0f point" \
                [expr {100 * $planned}] [expr {100 * $core_util}] [expr {100 * $tolerance}]]
        }
    }
    if {[catch {utilization final $final_path} final]} {
        lappend failures $final
    }
    return [join $failures ", "]
}

set lines {}
if {[catch judge failure]} {
    set failure "error: $failure"
}
lappend lines "FIGURE run_seconds [expr {[clock seconds] - $start}]"
lappend lines [expr {$failure eq "" ? "PASS" : "FAIL: $failure"}]

set file [open $out/result.txt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
exit [expr {$failure eq "" ? 0 : 1}]
