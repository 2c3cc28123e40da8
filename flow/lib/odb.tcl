proc block {} {
    return [ord::get_db_block]
}

proc um {dbu} {
    return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[block] getDbUnitsPerMicron])}]
}

proc snap {value step} {
    return [expr {round(double($value) / $step) * $step}]
}

proc is_macro {inst} {
    return [expr {[[$inst getMaster] getType] eq "BLOCK"}]
}

proc net_of {inst pin} {
    return [[$inst findITerm $pin] getNet]
}

proc ensure_net {name} {
    set net [[block] findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] $name]
    }
    return $net
}

# Net on a port, created if synthesis left the port dangling.
proc port_net {name} {
    set bterm [[block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [ensure_net $name]
        $bterm connect $net
    }
    return $net
}

proc cell_area {inst} {
    set master [$inst getMaster]
    return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# Cell, tap and macro areas over the core.
proc write_area_report {path} {
    set core [[block] getCoreArea]
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set areas [dict create cells 0.0 taps 0.0 macros 0.0]
    set count 0
    foreach inst [[block] getInsts] {
        set type [[$inst getMaster] getType]
        set kind [expr {$type eq "BLOCK" ? "macros" : ($type eq "CORE_WELLTAP" ? "taps" : "cells")}]
        dict set areas $kind [expr {[dict get $areas $kind] + [cell_area $inst]}]
        if {$kind eq "cells"} {
            incr count
        }
    }
    set die [[block] getDieArea]
    set file [open $path w]
    puts $file [format "die_um %.2f x %.2f" [um [$die dx]] [um [$die dy]]]
    puts $file [format "core_um %.2f x %.2f" [um [$core dx]] [um [$core dy]]]
    puts $file "instances $count"
    dict for {kind area} $areas {
        puts $file [format "%s_area_um2 %.1f" $kind $area]
    }
    puts $file [format "utilization_cells_macros %.3f" [expr {([dict get $areas cells] + [dict get $areas macros]) / $core_area}]]
    puts $file [format "utilization_with_taps %.3f" [expr {([dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]) / $core_area}]]
    close $file
}
