source flow/settings.tcl
set db_in [expr {[info exists ::env(ECO_IN)] ? $::env(ECO_IN) : "$build_dir/route/$design.odb"}]
set db_out [expr {[info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : "$build_dir/eco/$design.odb"}]
set spef_in [expr {[info exists ::env(ECO_SPEF)] ? $::env(ECO_SPEF) : "$build_dir/route/$design.spef"}]
set eco_mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "m32"}]
set mode [expr {[info exists ::env(REPORT_MODE)] ? $::env(REPORT_MODE) : ""}]
set corner [expr {[info exists ::env(REPORT_CORNER)] ? $::env(REPORT_CORNER) : "slow"}]
set out [file dirname $db_out]
file mkdir $out

source flow/lib/odb.tcl
source flow/lib/timing.tcl
source flow/lib/corners.tcl
source flow/lib/report.tcl
source flow/lib/nets.tcl
source flow/lib/clock.tcl

# MODE REPORT
if {$mode ne ""} {
    read_corners $db_out $corner
    set ::clock_tree_built 1
    read_sdc [mode_sdc $mode]
    set_propagated_clock [all_clocks]
    extract_spef $out/${design}_${mode}_$corner.spef
    file delete $out/${design}_${mode}_$corner.spef
    write_mode_report $out/timing_${mode}_$corner.rpt eco $mode $corner
    exit
}

# The clock round measures insertion at the slow corner alone, because path arrivals mix
# the corners of a session.
set eco_corners [expr {$eco_mode eq "clocks" ? "slow" : "slow fast"}]
read_corners $db_in $eco_corners

# A placed database takes the edits alone; a routed one goes through the routed round below.
set routed 0
foreach net [[block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}

if {!$routed} {
    if {[info exists ::env(ECO_SCRIPT)] && $::env(ECO_SCRIPT) ne ""} {
        source $::env(ECO_SCRIPT)
    }
    global_connect
    write_db $db_out
    exit
}

# TIMING
# The SPEF of the input is read for both corners, because extraction in this session would
# drop the router's patches from the database before it is written.
set ::clock_tree_built 1
read_sdc [mode_sdc [expr {$eco_mode eq "clocks" ? "m32" : $eco_mode}]]
set_propagated_clock [all_clocks]

# Nets that an earlier round left to this one have no wires yet.
set unrouted_nets {}
foreach net [[block] getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unrouted_nets [$net getName]
    }
}
set unrouted [llength $unrouted_nets]

# Those nets take the placement estimate; every other net keeps its SPEF values. The estimate
# comes first, because reading the SPEF clears all parasitics, and it also makes the
# placement estimate the source for the nets that this round's edits change. Before, such nets
# counted as having no wire: in r17 the ECO stage's shift round read +5.8 ps of hold and the
# routed result was -7.2 ps, which cost the closing rounds a second detailed route.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
foreach corner_name $eco_corners {
    read_spef -corner $corner_name $spef_in
}
foreach name $unrouted_nets {
    set sta_net [sta::find_net $name]
    if {$sta_net eq "NULL"} {
        error "net $name of the database not found for the estimate"
    }
    est::estimate_parasitic_net $sta_net
}
lassign [corner_slack slow max] setup
set hold 0.0
if {$eco_mode ne "clocks"} {
    lassign [corner_slack fast min] hold
}
puts [format "before the edits: setup %.1f ps, hold %.1f ps" $setup $hold]

puts "nets without wires: $unrouted (placement estimate)"

# A round with nothing to mend passes the database on unchanged.
set edits [expr {[info exists ::env(ECO_SCRIPT)] && $::env(ECO_SCRIPT) ne ""}]
if {!$edits && $eco_mode ne "clocks" && $unrouted == 0 && $setup >= 0.0 && $hold >= 0.0} {
    puts "nothing to mend in $eco_mode"
    file copy -force $db_in $db_out
    file copy -force $spef_in [file rootname $db_out].spef
    exit
}

# OPEN THE ROUTING
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.2
set masters_before [dict create]
foreach inst [[block] getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
set nets_before [dict create]
foreach net [[block] getNets] {
    dict set nets_before [$net getName] [net_signature $net]
}
global_route -start_incremental

# EDITS
# Without ECO_SCRIPT the round repairs timing in ECO_MODE. SI stays out of setup in the
# functional modes, as in the stages.
if {$edits} {
    source $::env(ECO_SCRIPT)
} elseif {$eco_mode eq "clocks"} {
    # One pass on the extracted tree: the core clock inside its window in m32. A tree already
    # inside it is left alone, and the round then routes nothing.
    set clock_pins [all_registers -clock_pins -edge_triggered]
    foreach macro [get_cells -filter "ref_name == $macro_master"] {
        lappend clock_pins {*}[get_pins [get_full_name $macro]/*clk]
    }
    set clock_pins [lsort -unique $clock_pins]

    # Extracted clock wires are faster than the estimate that the tree stage trims on, and
    # r13 came out 19 ps early. A buffer ahead of the root gate moves every core register
    # later by the same amount (22 ps in r13 and r14), so no path inside the core changes. It
    # goes in only while the earliest register is under the floor and the latest has room
    # under 346 ps, which leaves m16, about 4 ps later, under 350 ps.
    set step_delay 22.0
    for {set round 1} {$round <= 3} {incr round} {
        set times [dict values [pin_insertions $clock_pins clk_fc32]]
        set early [tcl::mathfunc::min {*}$times]
        set late [tcl::mathfunc::max {*}$times]
        puts [format "clk_fc32 insertion, root buffer round %d: %.1f to %.1f ps" $round $early $late]
        if {$early >= 303.0 || $late + $step_delay > 346.0} {
            break
        }
        delay_clock_cell [[block] findInst u_root_cg.u_icg] root_delay
        set after [dict values [pin_insertions $clock_pins clk_fc32]]
        set step_delay [expr {[tcl::mathfunc::max {*}$after] - $late}]
        puts [format "buffer added ahead of the root gate: %+.1f ps" $step_delay]
    }

    # Clock slew is limited to 60 ps at TT, about 84 ps at SS. A leaf driver whose sinks see
    # more than 80 ps at SS is made one size larger before the trim times the tree again.
    set larger {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
        BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
    set upsized {}
    foreach pin $clock_pins {
        if {[get_property $pin slew_max] <= 80.0} {
            continue
        }
        set driver [clock_driver [sta::sta_to_db_pin $pin]]
        if {$driver eq "NULL"} {
            continue
        }
        set inst [lindex $driver 0]
        set master [[$inst getMaster] getName]
        if {[dict exists $larger $master] && [$inst getName] ni $upsized} {
            $inst swapMaster [[ord::get_db] findMaster [dict get $larger $master]]
            lappend upsized [$inst getName]
        }
    }
    puts "clock drivers made larger for slew: [llength $upsized]"
    # Two passes aim at 303 ps: in r15 one pass moved the earliest register from 294.4 to
    # 299.6 ps only, since the one subtree it delayed held the earliest of 360.
    trim_insertion clk_fc32 303.0 346.0 2 $clock_pins 0
} elseif {$eco_mode eq "shift"} {
    repair_timing -hold -hold_margin $eco_hold_margin
} else {
    set_false_path -setup -to [get_pins -hierarchical */SI]
    repair_design
    repair_timing -setup -setup_margin $eco_setup_margin
    repair_timing -hold -hold_margin $eco_hold_margin
}
global_connect

# Unchanged cells are locked through legalization, so only new and resized cells move.
set locked {}
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters_before $name]
        && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Wires of every net whose pins changed or moved are destroyed, so the router takes them again.
set touched 0
foreach net [[block] getNets] {
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_signature $net]} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr touched
    }
}
puts "nets touched: $touched"
global_route -end_incremental -congestion_report_file $out/congestion.rpt

# DETAILED ROUTE
# A detailed route costs about 40 minutes however small the change (r14), so only the last
# round routes (ECO_ROUTE=1) and the others leave their nets to it. A later round times the
# routed nets on the routed stage's SPEF and the new ones on the placement estimate (TIMING).
set route_now [expr {![info exists ::env(ECO_ROUTE)] || $::env(ECO_ROUTE)}]
if {!$route_now} {
    write_db $db_out
    file copy -force $spef_in [file rootname $db_out].spef
    exit
}
# DRT-1231 ("pin does not have access point") stopped ECO routes in r14, r15 and trials on
# r20's database, each time in the router's second or third pass and on a scan pin (SI or SE)
# of a flop that no round had changed. The router raises it when a worker meets a pin through
# a wire of the earlier route while none of the pin's access points, which this session
# computes again, lies inside the worker. On r20's database, destroying the named pin's net
# and routing again only moved the stop to another SE pin in the next attempt. So the second
# attempt destroys the wires of every signal net and routes them all again from their guides
# with this session's access points, as the route stage does; clock nets keep their wires, so
# that the tree the clock round timed stays as it is. A third attempt destroys the nets of
# the pins named then. If the route still stops on DRT-1231, the stage gives up its edits:
# the last routed database (ECO_FALLBACK) passes on with its SPEF, and the log says so.
set eco_route_attempts 3
proc access_point_pins {log} {
    set pins {}
    set file [open $log]
    foreach line [split [read $file] "\n"] {
        if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} {
            lappend pins $pin
        }
    }
    close $file
    return [lsort -unique $pins]
}

if {$touched + $unrouted > 0} {
    set_thread_count [expr {[info exists ::env(DRT_THREADS)] ? $::env(DRT_THREADS) : $threads}]
    set attempt 1
    while {1} {
        set route_log $out/detailed_route_$attempt.log
        utl::teeFileBegin $route_log
        set failed [catch {detailed_route -output_drc $out/drc.rpt -verbose 1} message]
        utl::teeFileEnd
        if {!$failed} {
            break
        }
        if {![string match *DRT-1231* $message]} {
            error $message
        }
        set pins [access_point_pins $route_log]
        puts "detailed route attempt $attempt stopped on DRT-1231 at: $pins"
        if {$attempt >= $eco_route_attempts || $pins eq ""} {
            if {![info exists ::env(ECO_FALLBACK)]} {
                error $message
            }
            set fallback $::env(ECO_FALLBACK)
            puts "ECO abandoned on DRT-1231 after $attempt attempts: $fallback passes on unchanged"
            file copy -force $fallback $db_out
            file copy -force [file rootname $fallback].spef [file rootname $db_out].spef
            exit
        }
        if {$attempt == 1} {
            set destroyed 0
            foreach net [[block] getNets] {
                if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                    incr destroyed
                }
            }
            puts "wires of all $destroyed signal nets destroyed; clock nets keep theirs"
        } else {
            foreach pin $pins {
                set split [string last / $pin]
                set inst [[block] findInst [string range $pin 0 [expr {$split - 1}]]]
                if {$inst eq "NULL"} {
                    error "instance of pin $pin not found"
                }
                set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
                if {[$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
                puts "wires of net [$net getName] destroyed for pin $pin"
            }
        }
        incr attempt
    }
    puts "detailed route done in $attempt attempts"
    set_thread_count $threads
}

# DATABASE
write_db $db_out
extract_spef [file rootname $db_out].spef
