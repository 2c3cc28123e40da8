source flow/settings.tcl
source flow/lib/odb.tcl
lassign [list $core_width $core_height] outline_core_width outline_core_height

set placed_path [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build_dir/place/$design.odb"}]
set floorplan_path [expr {[info exists ::env(FLOORPLAN_ODB)] ? $::env(FLOORPLAN_ODB) : "$build_dir/floorplan/$design.odb"}]
read_db $placed_path
set failures 0

proc result {name ok detail} {
    global failures
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}

proc near {value target tolerance} {
    return [expr {abs($value - $target) <= $tolerance}]
}

set core [[block] getCoreArea]
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
lassign $core_box core_left core_bottom core_right core_top
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]

# UTILIZATION AT FLOORPLAN
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_path
set floorplan_block [[$floorplan_db getChip] getBlock]
set area 0.0
foreach inst [$floorplan_block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} {
        set area [expr {$area + [cell_area $inst]}]
    }
}
set floorplan_core [$floorplan_block getCoreArea]
set utilization [expr {$area / ([um [$floorplan_core dx]] * [um [$floorplan_core dy]])}]
result utilization [expr {$utilization <= $core_util + 0.02}] \
    [format "%.3f at floorplan in the release 1.0 outline, sized at %.2f" $utilization $core_util]

# OUTLINE AND ASPECT
# The core is release 1.0's, so that the block stays a drop-in for it.
result outline [expr {[near $core_width $outline_core_width 0.001] && [near $core_height $outline_core_height 0.001]}] \
    [format "core %.3f x %.3f um, release 1.0 %.3f x %.3f um" $core_width $core_height $outline_core_width $outline_core_height]
set ratio [expr {$core_width / $core_height}]
result aspect [near $ratio $aspect 0.03] [format "core %.2f x %.2f um, %.3f" $core_width $core_height $ratio]

# MACROS
set rows {}
foreach row [[block] getRows] {
    lappend rows [$row getBBox]
}
foreach {name edge anchor offset orient} $macros {
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} {
        result macro_$name 0 "missing"
        continue
    }
    set box [$inst getBBox]
    lassign [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] left bottom right top
    set actual [$inst getOrient]
    result orient_$name [expr {$actual in {R0 MY} && $actual eq $orient}] "$actual, planned $orient"

    set inside [expr {$left >= $core_left - 1e-3 && $right <= $core_right + 1e-3
        && $bottom >= $core_bottom - 1e-3 && $top <= $core_top + 1e-3}]
    set flush [expr {$edge eq "south" ? [near $bottom $core_bottom 1e-3] : [near $top $core_top 1e-3]}]
    result edge_$name [expr {$inside && $flush}] [format "(%.2f %.2f) to (%.2f %.2f), flush with the %s edge" $left $bottom $right $top $edge]
    result status_$name [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] [$inst getPlacementStatus]

    # Keep-out: no row may reach into the halo around the macro.
    lassign $macro_halo halo_x halo_y
    set keep [list [dbu [expr {$left - $halo_x}]] [dbu [expr {$bottom - $halo_y}]] [dbu [expr {$right + $halo_x}]] [dbu [expr {$top + $halo_y}]]]
    set intrusions 0
    foreach row $rows {
        if {[$row xMin] < [lindex $keep 2] - 1 && [$row xMax] > [lindex $keep 0] + 1
            && [$row yMin] < [lindex $keep 3] - 1 && [$row yMax] > [lindex $keep 1] + 1} {
            incr intrusions
        }
    }
    result halo_$name [expr {$intrusions == 0}] "$intrusions rows inside a halo of $halo_x x $halo_y um"
}

set macro_insts {}
foreach inst [[block] getInsts] {
    if {[is_macro $inst]} {
        lappend macro_insts $inst
    }
}
set overlaps 0
for {set i 0} {$i < [llength $macro_insts]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macro_insts]} {incr j} {
        set a [[lindex $macro_insts $i] getBBox]
        set b [[lindex $macro_insts $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            incr overlaps
        }
    }
}
result macro_count [expr {[llength $macro_insts] == [llength $macros] / 5}] "[llength $macro_insts] macros"
result macro_overlap [expr {$overlaps == 0}] "$overlaps overlapping pairs"

# PINS
set die [[block] getDieArea]
foreach {patterns edge from to} $pin_groups {
    set wrong {}
    set count 0
    foreach bterm [[block] getBTerms] {
        set name [$bterm getName]
        set match 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set match 1
            }
        }
        if {!$match} {
            continue
        }
        incr count
        set layer [expr {$edge in {west east} ? $pin_layer_ew : $pin_layer_ns}]
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                switch $edge {
                    west  { set on_edge [expr {[$box xMin] == [$die xMin]}]; set fraction [expr {double($y - [$die yMin]) / [$die dy]}] }
                    east  { set on_edge [expr {[$box xMax] == [$die xMax]}]; set fraction [expr {double($y - [$die yMin]) / [$die dy]}] }
                    north { set on_edge [expr {[$box yMax] == [$die yMax]}]; set fraction [expr {double($x - [$die xMin]) / [$die dx]}] }
                    south { set on_edge [expr {[$box yMin] == [$die yMin]}]; set fraction [expr {double($x - [$die xMin]) / [$die dx]}] }
                }
                if {!$on_edge || $fraction < $from - 0.01 || $fraction > $to + 0.01 || [[$box getTechLayer] getName] ne $layer} {
                    lappend wrong $name
                }
            }
        }
    }
    result "pins [lindex $patterns 0]" [expr {$count > 0 && [llength $wrong] == 0}] \
        "$count ports on the $edge edge [list $from $to] on $layer; misplaced: [lrange $wrong 0 9]"
}

# ROUTING LAYERS
set top_signal [[[ord::get_db_tech] findLayer [lindex $signal_layers 1]] getRoutingLevel]
set high {}
foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_signal} {
                lappend high [$bterm getName]
            }
        }
    }
}
foreach net [[block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_signal} {
                lappend high [$net getName]
                break
            }
        }
    }
}
result signal_layers [expr {[llength $high] == 0}] "signals on [join $signal_layers -]; above: [lrange $high 0 9]"

# SCAN CHAINS
# Port and repair buffers may sit anywhere on a chain, so nets are followed through them.
proc is_buffer {inst} {
    return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

proc sinks {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            set next [net_of $inst Y]
            if {$next ne "NULL"} {
                lappend found {*}[sinks $next]
            }
        } else {
            lappend found [list iterm $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        lappend found [list port [$bterm getName]]
    }
    return $found
}

proc source_port {net} {
    foreach bterm [$net getBTerms] {
        return [$bterm getName]
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [is_buffer [$iterm getInst]]} {
            return [source_port [net_of [$iterm getInst] A]]
        }
    }
    return ""
}

set lengths {}
set chained {}
set chain_errors {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set bterm [[block] findBTerm scan_in\[$chain\]]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set length 0
    set last ""
    while {$net ne "NULL"} {
        set next NULL
        foreach sink [sinks $net] {
            lassign $sink kind object
            if {$kind eq "iterm" && [[$object getMTerm] getName] eq "SI"} {
                set next [$object getInst]
            }
        }
        if {$next eq "NULL"} {
            break
        }
        incr length
        set last $next
        lappend chained [$next getName]
        set net [net_of $next QN]
        if {$length > 100000} {
            lappend chain_errors "chain $chain loops"
            break
        }
    }
    lappend lengths $length
    if {$last eq ""} {
        lappend chain_errors "chain $chain is empty"
        continue
    }
    if {[string match *.meta* [$last getName]]} {
        lappend chain_errors "chain $chain ends on [$last getName]"
    }
    set reaches 0
    foreach sink [sinks $net] {
        lassign $sink kind object
        if {$kind ne "iterm"} {
            continue
        }
        set gate [$object getInst]
        if {[string match AND2* [[$gate getMaster] getName]] && [source_port [net_of $gate B]] eq "scan_mode"
            && [list port scan_out\[$chain\]] in [sinks [net_of $gate Y]]} {
            set reaches 1
        }
    }
    if {!$reaches} {
        lappend chain_errors "chain $chain does not reach scan_out\[$chain\] through a scan_mode gate"
    }
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
result scan_chains [expr {[llength $lengths] == $scan_chains && $spread <= 1}] "lengths $lengths"
result scan_ends [expr {[llength $chain_errors] == 0}] [expr {[llength $chain_errors] ? [join $chain_errors "; "] : "every chain ends on a scan_mode gate at its scan_out"}]

set excluded_in_chain [lsearch -all -inline -glob $chained u_ck_mux.*]
result scan_ck_mux [expr {[llength $excluded_in_chain] == 0}] "clock mux flops in chains: [lrange $excluded_in_chain 0 9]"

set chained_set [dict create]
foreach name $chained {
    dict set chained_set $name 1
}
set missing {}
foreach inst [[block] getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $chained_set [$inst getName]]} {
        lappend missing [$inst getName]
    }
}
result scan_coverage [expr {[llength $missing] == 0}] "[llength $chained] flops chained, [llength $missing] scan flops left out [lrange $missing 0 9]"

if {$failures > 0} {
    puts "check_floorplan: $failures failed"
    exit 1
}
puts "check_floorplan: all passed"
