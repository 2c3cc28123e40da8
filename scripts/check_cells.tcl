source flow/settings.tcl
source flow/lib/odb.tcl

set odb_path [expr {[info exists ::env(CELLS_ODB)] ? $::env(CELLS_ODB) : "$build_dir/final/$design.odb"}]
set out [expr {[info exists ::env(CELLS_OUT)] ? $::env(CELLS_OUT) : "$build_dir/checks/cells"}]
file mkdir $out
file delete $out/result.txt
set start [clock seconds]

# Physical-only cells carry no logic and are counted apart: taps, fillers, decaps,
# antenna diodes and end caps. The kit's decaps are spacers like the fillers.
proc cell_kind {inst} {
    set master [$inst getMaster]
    switch -glob -- [$master getType] {
        BLOCK { return macros }
        CORE_WELLTAP { return taps }
        CORE_ANTENNACELL { return antennas }
        ENDCAP* { return endcaps }
        CORE_SPACER { return [expr {[string match DECAP* [$master getName]] ? "decaps" : "fillers"}] }
    }
    return cells
}

proc count_cells {} {
    global lines slvt_limit
    set kinds {cells lvt rvt slvt other taps fillers decaps antennas endcaps macros}
    foreach kind $kinds {
        set count($kind) 0
        set area($kind) 0.0
    }
    foreach inst [[block] getInsts] {
        set kind [cell_kind $inst]
        if {$kind eq "cells"} {
            set kind other
            if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> tag]} {
                set kind [dict get {L lvt R rvt SL slvt} $tag]
            }
            incr count(cells)
            set area(cells) [expr {$area(cells) + [cell_area $inst]}]
        }
        incr count($kind)
        set area($kind) [expr {$area($kind) + [cell_area $inst]}]
    }
    if {$count(cells) == 0} {
        error "no standard cells"
    }

    lappend lines "FIGURE counted standard_cells_without_taps_fillers_decaps_macros"
    lappend lines "FIGURE cells $count(cells)"
    lappend lines [format "FIGURE cell_area_um2 %.1f" $area(cells)]
    foreach kind {lvt rvt slvt other} {
        lappend lines "FIGURE ${kind}_cells $count($kind)"
        lappend lines [format "FIGURE %s_share_of_cells %.4f" $kind [expr {double($count($kind)) / $count(cells)}]]
        lappend lines [format "FIGURE %s_share_of_area %.4f" $kind [expr {$area($kind) / $area(cells)}]]
    }
    foreach kind {taps fillers decaps antennas endcaps macros} {
        lappend lines "FIGURE $kind $count($kind)"
        lappend lines [format "FIGURE %s_area_um2 %.1f" $kind $area($kind)]
    }
    lappend lines "FIGURE slvt_limit_share_of_cells $slvt_limit"

    set share [expr {double($count(slvt)) / $count(cells)}]
    if {$share > $slvt_limit} {
        return [format "SLVT share %.1f%% of cells, over %.0f%%" [expr {100 * $share}] [expr {100 * $slvt_limit}]]
    }
    return ""
}

set lines [list "FIGURE database $odb_path"]
if {![file exists $odb_path]} {
    set failure "no database $odb_path"
} elseif {[catch {read_db $odb_path; count_cells} failure]} {
    set failure "error: $failure"
}
lappend lines "FIGURE run_seconds [expr {[clock seconds] - $start}]"
lappend lines [expr {$failure eq "" ? "PASS" : "FAIL: $failure"}]

set file [open $out/result.txt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
exit [expr {$failure eq "" ? 0 : 1}]
