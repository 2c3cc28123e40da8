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

# SWAP APPLICATION
# The second session of a swap-only round (ECO_SWAP_LIST, see SWAP-ONLY ROUNDS): the swaps
# that the first session chose go onto the input database with nothing else loaded, which
# keeps every wire, and the routed SPEF passes on with it.
if {[info exists ::env(ECO_SWAP_LIST)]} {
    read_db $db_in
    set file [open $::env(ECO_SWAP_LIST)]
    set swaps [split [string trim [read $file]] "\n"]
    close $file
    set wired_before 0
    foreach net [[block] getNets] {
        if {[$net getWire] ne "NULL"} {
            incr wired_before
        }
    }
    foreach line $swaps {
        if {$line eq ""} {
            continue
        }
        lassign $line name from to
        set inst [[block] findInst $name]
        if {$inst eq "NULL" || [[$inst getMaster] getName] ne $from} {
            error "swap list: $name is not a $from in $db_in"
        }
        set master [[ord::get_db] findMaster $to]
        if {$master eq "NULL"} {
            error "swap list: no master $to"
        }
        $inst swapMaster $master
    }
    set wired_after 0
    foreach net [[block] getNets] {
        if {[$net getWire] ne "NULL"} {
            incr wired_after
        }
    }
    if {$wired_after != $wired_before} {
        error "swaps took wires: $wired_before nets wired before, $wired_after after"
    }
    puts "swaps applied: [llength $swaps], nets with wires: $wired_after before and after"
    write_db $db_out
    file copy -force $spef_in [file rootname $db_out].spef
    exit
}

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

set vt_only [expr {[info exists ::env(ECO_VT_ONLY)] && $::env(ECO_VT_ONLY)}]

# A swap takes the wires off the swapped cell's nets in the session (cause not found), and
# the round then times those nets on the placement estimate, which on a net of many pins is
# far from its route. In r23 and trial T6 the closing m32 round swapped one load of a net of
# 101 pins; the estimate of that net took all 66 failing endpoints from -13.2 to +15.5 ps,
# and the routed result read +0.26 ps (r23) and -12.2 ps (T6). In closing rounds the cells
# on nets of more than vt_keep_pins pins keep their flavour, so a swap only unwires small
# nets, whose estimate lies close to their route.
set vt_keep_pins 16
set dont_touch_cells {}
proc keep_flavours_on_large_nets {limit} {
    global dont_touch_cells
    set names [dict create]
    foreach net [[block] getNets] {
        if {[$net getSigType] ne "SIGNAL"} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > $limit} {
            foreach iterm [$net getITerms] {
                dict set names [[$iterm getInst] getName] 1
            }
        }
    }
    foreach name [dict keys $names] {
        set inst [sta::find_instance $name]
        if {$inst eq "NULL"} {
            error "instance $name of the database not found in timing"
        }
        rsz::set_dont_touch_instance $inst 1
        lappend dont_touch_cells $inst
    }
    return [llength $dont_touch_cells]
}
# The test-enable trees (scan_se, fire_se, store_se) are held by case analysis in every mode,
# and repair_design left their slew alone: in r23's sign-off and trial T6, 37 to 39 SE pins of
# u_eg_xcode's stores read up to 339.6 ps at SS behind leaf buffers (BUFx4f) of 63 loads, whose
# 6.5 um tiles hold more flops than the 22 the tree was sized for. Each driver of such a net
# whose loads see more than the limit is made one size larger, three passes at most; the cell
# changes its layout, so it is legalized and its nets are routed again.
set test_enable_larger {BUFx2 BUFx3 BUFx3 BUFx4f BUFx4 BUFx4f BUFx4f BUFx6f BUFx6f BUFx8
    BUFx8 BUFx12f BUFx10 BUFx12f BUFx12 BUFx12f BUFx12f BUFx16f}
set test_enable_slew 300.0
proc test_enable_pins_over {limit} {
    set cells [get_cells -quiet {scan_se_* store_se* fire_se_*}]
    set over {}
    foreach pin [concat [get_pins -hierarchical -quiet */SE] \
            [get_pins -quiet -of_objects $cells -filter "direction == input"]] {
        if {[get_property $pin slew_max] > $limit} {
            lappend over $pin
        }
    }
    return $over
}
proc upsize_test_enable_drivers {limit} {
    global test_enable_larger
    set upsized {}
    for {set pass 1} {$pass <= 3} {incr pass} {
        set drivers [dict create]
        foreach pin [test_enable_pins_over $limit] {
            set net [[sta::sta_to_db_pin $pin] getNet]
            if {$net eq "NULL"} {
                continue
            }
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    dict set drivers [[$iterm getInst] getName] [$iterm getInst]
                }
            }
        }
        set changed 0
        dict for {name inst} $drivers {
            set master [[$inst getMaster] getName]
            if {![regexp {^(BUF[^_]+)_(ASAP7_75t_\w+)$} $master -> size suffix]
                || ![dict exists $test_enable_larger $size]} {
                puts "test enable driver $name ($master) over the slew limit, no larger size"
                continue
            }
            $inst swapMaster [[ord::get_db] findMaster "[dict get $test_enable_larger $size]_$suffix"]
            lappend upsized $name
            incr changed
        }
        puts [format "test enable drivers made larger, pass %d: %d" $pass $changed]
        if {$changed == 0} {
            break
        }
    }
    return [llength [lsort -unique $upsized]]
}
proc unset_dont_touch_cells {} {
    global dont_touch_cells
    foreach inst $dont_touch_cells {
        rsz::set_dont_touch_instance $inst 0
    }
    set dont_touch_cells {}
}

# A round with nothing to mend passes the database on unchanged. A closing round in m16 or
# m32 also swaps when setup is met by less than the ECO rounds' margin, since a swap keeps
# every wire: on T1's database m16 would otherwise have stayed at +3.4 ps.
set edits [expr {[info exists ::env(ECO_SCRIPT)] && $::env(ECO_SCRIPT) ne ""}]
set setup_floor [expr {$vt_only && $eco_mode ni {shift clocks} ? $eco_setup_margin : 0.0}]
set slew_over 0
if {$eco_mode eq "shift"} {
    set slew_over [llength [test_enable_pins_over $test_enable_slew]]
    puts "test enable pins over $test_enable_slew ps: $slew_over"
} elseif {[info exists ::env(ECO_SWAP_ONLY)] && $::env(ECO_SWAP_ONLY)} {
    report_check_types -max_slew -violators > $out/slew_before.rpt
    set file [open $out/slew_before.rpt]
    set slew_over [regexp -all {\(VIOLATED\)} [read $file]]
    close $file
    puts "pins over the slew limit: $slew_over"
}
if {!$edits && $eco_mode ne "clocks" && $unrouted == 0 && $setup >= $setup_floor && $hold >= 0.0
        && $slew_over == 0} {
    puts "nothing to mend in $eco_mode"
    file copy -force $db_in $db_out
    file copy -force $spef_in [file rootname $db_out].spef
    exit
}

# SWAP-ONLY ROUNDS
# ECO_SWAP_ONLY=1 (with ECO_VT_ONLY=1) mends setup by threshold swaps alone on a routed and
# extracted database and routes nothing. It is the incremental global route that takes the
# wires off a swapped cell's nets: a probe on r23's ECO-stage output kept both wires of
# place4121 through swapMaster alone and lost them at global_route -end_incremental. So this
# session chooses the swaps and writes them to swaps.txt, and writes no database; a second
# session (SWAP APPLICATION, ECO_SWAP_LIST) puts them onto the input database, every wire
# stays, and the routed SPEF stays valid, since a swap changes no cell geometry. Run last,
# after the rounds that route, the swaps are judged on the wires that go to sign-off. Cells
# on large nets keep their flavour as in the closing rounds, since the swapped cells' nets
# are timed on the placement estimate in this session.
if {[info exists ::env(ECO_SWAP_ONLY)] && $::env(ECO_SWAP_ONLY)} {
    if {$unrouted > 0} {
        error "a swap-only round needs every net routed; $unrouted nets have no wires"
    }
    if {$eco_mode ni {m16 m32}} {
        error "a swap-only round mends setup in m16 or m32, not in $eco_mode"
    }
    set flavour_before [dict create]
    foreach inst [[block] getInsts] {
        dict set flavour_before [$inst getName] [[$inst getMaster] getName]
    }
    set strip "_([join $vt_tags |])\$"
    # The resizer's swaps call the global router's callbacks, which fail without its data
    # (a segmentation fault in trial T8), so its incremental mode is opened, and never closed.
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
    global_route -start_incremental
    set_false_path -setup -to [get_pins -hierarchical */SI]
    set kept [keep_flavours_on_large_nets $vt_keep_pins]
    puts "cells on nets of more than $vt_keep_pins pins, flavour kept: $kept"
    repair_timing -setup -setup_margin $eco_setup_margin -sequence vt_swap
    unset_dont_touch_cells
    lassign [corner_slack slow max] setup_after
    lassign [corner_slack fast min] hold_after
    # Slew last, outside the resizer (a swap of its own before repair_timing left the
    # estimator inconsistent, EST-0104, in trial T9): the driver of a net whose loads are
    # over the limit takes the fastest flavour of its layout (r24's final database: 52 pins of net5145, 128 pins behind a
    # BUFx10 of the LVT flavour, at up to 349.7 ps at SS).
    set violators $out/slew_violators.rpt
    report_check_types -max_slew -violators > $violators
    set file [open $violators]
    set slew_drivers [dict create]
    foreach line [split [read $file] "\n"] {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
            continue
        }
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
            error "slew violator $name not found"
        }
        set net [[sta::sta_to_db_pin $pin] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                dict set slew_drivers [[$iterm getInst] getName] [$iterm getInst]
            }
        }
    }
    close $file
    set faster 0
    dict for {name inst} $slew_drivers {
        set master [[$inst getMaster] getName]
        set fast [regsub $strip $master "_SL"]
        if {$fast ne $master && [[ord::get_db] findMaster $fast] ne "NULL"} {
            $inst swapMaster [[ord::get_db] findMaster $fast]
            incr faster
        } else {
            puts "slew: driver $name ($master) has no faster flavour"
        }
    }
    puts "drivers of nets over the slew limit: [dict size $slew_drivers], swapped to SLVT: $faster"
    if {[catch {report_check_types -max_slew -violators > $violators} message]} {
        puts "slew after the slew swaps not measured in this session: $message"
    } else {
        set file [open $violators]
        set slew_left [regexp -all {\(VIOLATED\)} [read $file]]
        close $file
        puts "pins over the slew limit after the swaps: $slew_left"
    }
    set swap_list {}
    set swapped 0
    set changed 0
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {![dict exists $flavour_before $name]} {
            incr changed
        } elseif {[dict get $flavour_before $name] ne $master} {
            if {[regsub $strip [dict get $flavour_before $name] ""] eq [regsub $strip $master ""]} {
                incr swapped
                lappend swap_list [list $name [dict get $flavour_before $name] $master]
            } else {
                incr changed
            }
        }
    }
    puts "cells swapped to another threshold flavour: $swapped"
    if {$changed > 0} {
        error "a swap-only round changed or added $changed cells other than by threshold swaps"
    }
    puts [format "after the swaps: setup %.1f ps, hold %.1f ps (swapped cells' nets on the estimate)" \
        $setup_after $hold_after]
    set file [open $out/swaps.txt w]
    foreach swap $swap_list {
        puts $file $swap
    }
    close $file
    puts "swap list: $out/swaps.txt"
    exit
}

# OPEN THE ROUTING
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.2
# The kit's three threshold flavours of a cell share one layout: their abstracts differ in
# nothing but the names of the implant layers. A swap between flavours therefore counts as
# no change of the layout: the cell stays locked in legalization, and its nets keep their
# wires (see VT_ONLY below).
proc layout_master {inst} {
    global vt_tags
    set name [[$inst getMaster] getName]
    regsub "_([join $vt_tags |])\$" $name "" name
    return $name
}
proc layout_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [layout_master $inst] \
            [$inst getLocation] [$inst getOrient]]
    }
    return [lsort $pins]
}
set masters_before [dict create]
set flavours_before [dict create]
foreach inst [[block] getInsts] {
    dict set masters_before [$inst getName] [layout_master $inst]
    dict set flavours_before [$inst getName] [[$inst getMaster] getName]
}
set nets_before [dict create]
foreach net [[block] getNets] {
    dict set nets_before [$net getName] [layout_signature $net]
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
} elseif {$eco_mode eq "shift" && !$vt_only} {
    # The store gates' test enable is held by case analysis in m32 and m16, so only shift
    # sees its slew: r23's sign-off found 42 pins over 320 ps at SS on that tree
    # (store_se0_l2_4/A 355 ps), which the functional rounds' repair_design had not seen.
    repair_design
    upsize_test_enable_drivers $test_enable_slew
    repair_timing -hold -hold_margin $eco_hold_margin
} elseif {$vt_only} {
    # Closing rounds (ECO_VT_ONLY=1) mend setup by threshold swaps alone, whose layouts are
    # those of the cells they replace, and touch hold only where it is missed. The swapped
    # cells' nets still lose their wires in the session (r23: two nets after one swap, also
    # when global_route -end_incremental is left out, cause not found), so the last closing
    # round routes them, and cells on large nets keep their flavour (keep_flavours_on_large_nets:
    # in trial T6b the m32 round then swapped OA222x2 _086271_ ahead of the 101-pin net, where
    # it had swapped a load of that net). On the database of a trial full route
    # of r22's ECO edits, m32 read -13.2 ps on 66 endpoints; 13 swaps from RVT to SLVT took
    # it to +15.0 ps in 28 s, hold unchanged, with no net to route again.
    if {$eco_mode ne "shift"} {
        set_false_path -setup -to [get_pins -hierarchical */SI]
        repair_design
        set kept [keep_flavours_on_large_nets $vt_keep_pins]
        puts "cells on nets of more than $vt_keep_pins pins, flavour kept: $kept"
        repair_timing -setup -setup_margin $eco_setup_margin -sequence vt_swap
        unset_dont_touch_cells
    } else {
        repair_design
        upsize_test_enable_drivers $test_enable_slew
    }
    if {$hold < 0.0} {
        repair_timing -hold -hold_margin $eco_hold_margin
    }
} else {
    set_false_path -setup -to [get_pins -hierarchical */SI]
    repair_design
    repair_timing -setup -setup_margin $eco_setup_margin
    # The setup repair may take buffers out: after r24's ECO m32 round (one buffer removed),
    # 52 pins of net5145 (128 pins behind a BUFx10) were over the slew limit in sign-off.
    # repair_design runs again, and the stage's full route routes what it adds. Not yet built.
    repair_design
    repair_timing -hold -hold_margin $eco_hold_margin
}
global_connect
set swapped 0
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[dict exists $flavours_before $name] && [dict get $flavours_before $name] ne [[$inst getMaster] getName]
        && [dict get $masters_before $name] eq [layout_master $inst]} {
        incr swapped
    }
}
puts "cells swapped to another threshold flavour: $swapped"

# Unchanged cells are locked through legalization, so only new and resized cells move.
set locked {}
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters_before $name]
        && [dict get $masters_before $name] eq [layout_master $inst]} {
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
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [layout_signature $net]} {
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
# r20's database, each time in the router's first to third pass and on a scan pin (SI or SE)
# of a flop that no round had changed. The router raises it when a worker meets a pin through
# a wire of the earlier route while none of the pin's access points, which this session
# computes again, lies inside the worker. Destroying the named pin's net and routing again
# only moved the stop to another SE pin (r20's database). Destroying the wires of the signal
# nets alone and keeping the clock nets' wires ran past the error in r22, but ended with 374
# markers that 60 more passes did not reduce, nearly all of them on the kept fire clock
# wires. So the second attempt destroys the wires of every net but the supplies and routes
# them all again from their guides, as the route stage does. ECO_FULL_ROUTE=1 starts with it.
# A route counts only when it ends with no marker in its report; otherwise, or if the full
# route stops on DRT-1231 as well, the stage gives up its edits: the last routed database
# (ECO_FALLBACK) passes on with its SPEF and the log says so. Without ECO_FALLBACK it fails.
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

# Markers left in the router's report; a missing report is an error, not a clean route.
proc route_markers {report} {
    if {![file exists $report]} {
        error "detailed route left no report $report"
    }
    set file [open $report]
    set count [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
    return $count
}

proc destroy_all_wires {} {
    set destroyed 0
    foreach net [[block] getNets] {
        if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
    }
    return $destroyed
}

proc give_up_edits {reason} {
    if {![info exists ::env(ECO_FALLBACK)]} {
        error $reason
    }
    set fallback $::env(ECO_FALLBACK)
    puts "ECO abandoned: $reason; $fallback passes on unchanged"
    file copy -force $fallback $::db_out
    file copy -force [file rootname $fallback].spef [file rootname $::db_out].spef
    exit
}

if {$touched + $unrouted > 0} {
    set_thread_count [expr {[info exists ::env(DRT_THREADS)] ? $::env(DRT_THREADS) : $threads}]
    set attempt 1
    if {[info exists ::env(ECO_FULL_ROUTE)] && $::env(ECO_FULL_ROUTE)} {
        puts "wires of [destroy_all_wires] nets destroyed: full route from the guides"
        set attempt 2
    }
    while {1} {
        set route_log $out/detailed_route_$attempt.log
        file delete $out/drc.rpt
        utl::teeFileBegin $route_log
        set failed [catch {detailed_route -output_drc $out/drc.rpt -verbose 1} message]
        utl::teeFileEnd
        if {$failed && ![string match *DRT-1231* $message]} {
            error $message
        }
        if {$failed} {
            set reason "attempt $attempt stopped on DRT-1231 at [access_point_pins $route_log]"
        } else {
            set markers [route_markers $out/drc.rpt]
            if {$markers == 0} {
                break
            }
            set reason "attempt $attempt ended with $markers markers"
        }
        puts "detailed route $reason"
        if {$attempt >= 2} {
            give_up_edits $reason
        }
        puts "wires of [destroy_all_wires] nets destroyed: full route from the guides"
        incr attempt
    }
    puts "detailed route done in attempt $attempt with no marker"
    set_thread_count $threads
}

# DATABASE
write_db $db_out
extract_spef [file rootname $db_out].spef
