source flow/settings.tcl
set out $build_dir/cts
set step [expr {[info exists ::env(CTS_STEP)] ? $::env(CTS_STEP) : "tree"}]
set mode [expr {[info exists ::env(REPORT_MODE)] ? $::env(REPORT_MODE) : ""}]
set corner [expr {[info exists ::env(REPORT_CORNER)] ? $::env(REPORT_CORNER) : "slow"}]
file mkdir $out

source flow/lib/odb.tcl
source flow/lib/timing.tcl
source flow/lib/corners.tcl
source flow/lib/clock.tcl
source flow/lib/report.tcl
source flow/lib/nets.tcl

# MODE REPORT
# One session for each mode and corner, as in the placement reports.
if {$mode ne ""} {
    read_corners $out/$design.odb $corner
    set ::clock_tree_built 1
    read_sdc [mode_sdc $mode]
    set_propagated_clock [all_clocks]
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    write_mode_report $out/timing_${mode}_$corner.rpt cts $mode $corner
    exit
}

# CLOCK TREE
if {$step eq "tree"} {
    read_corners $build_dir/place/$design.odb
    read_sdc [mode_sdc m32]
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

    # The clock mux, the DFT muxes and the root gate go under the clock pins, where the trunk
    # starts. They are fixed there, because the tree builder would move them to their loads.
    set pin_x [um [[[[block] findBTerm clk_fc32] getBBox] xMin]]
    set core_top [um [[[block] getCoreArea] yMax]]
    set fixed_cells {u_ck_mux.* u_odu_dft.* u_root_cg.*}
    move_instances {u_ck_mux.* u_odu_dft.*} $pin_x [expr {$core_top - 3.0}]
    move_instances {u_root_cg.*} $pin_x [expr {$core_top - 6.0}]

    # A larger root gate drives the trunk with a sharper edge.
    [[block] findInst u_root_cg.u_icg] swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]

    # The clock mux flops run on the raw client clocks beside the leg AO22. Left on those nets, they
    # were delayed by 44 buffers to match the core tree, which would break the AO22's gating check.
    set mux_clocks [detach_gate_registers u_ck_mux.*]

    # Macro clock pins are detached, so that the tree builder gives the register files no tree
    # of their own, and join the leaf net of their nearest register after it.
    set macro_clocks [detach_macro_clocks {wclk rclk}]
    puts "macro clock pins detached: [llength $macro_clocks]"

    # The Fire units lie in both halves of the core, so their gate is copied into leaf gates.
    set fire_gates [clone_gate u_fire_cg.u_icg 30 ICGx2_ASAP7_75t_SL]
    puts "Fire gates: $fire_gates"

    # The copies share the test enable of the first gate, so that net gets a tree of its own.
    set fire_se [[[block] findInst u_fire_cg.u_icg] findITerm SE]
    puts "Fire test enable buffers by level: [buffer_tree [[$fire_se getNet] getName] $fire_se_levels fire_se]"

    # The store gates of the per-port units are copied into leaf gates the same way.
    set store_gates {}
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        if {[string match ICG* [[$inst getMaster] getName]]
            && ![string match u_root_cg.* $name] && ![string match u_fire_cg.* $name]} {
            lappend store_gates $name
        }
    }
    set store_copies 0
    foreach name $store_gates {
        incr store_copies [clone_gate $name 30 ICGx2_ASAP7_75t_SL]
    }
    puts "store gates: [llength $store_gates], leaf gates: $store_copies"

    # Their test enable, the scan enable from its own AND, gets a tree of its own too.
    set store_se_nets {}
    foreach name $store_gates {
        lappend store_se_nets [[[[block] findInst $name] findITerm SE] getNet]
    }
    set index 0
    foreach net [lsort -unique $store_se_nets] {
        puts "store test enable buffers by level: [buffer_tree [$net getName] $fire_se_levels store_se$index]"
        incr index
    }
    detailed_placement
    foreach inst [[block] getInsts] {
        foreach pattern $fixed_cells {
            if {[string match $pattern [$inst getName]]} {
                $inst setPlacementStatus FIRM
            }
        }
    }

    set_wire_rc -clock -layer M5
    clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_SL -sink_clustering_enable \
        -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
    attach_clocks [concat $macro_clocks $mux_clocks]
    report_cts -out_file $out/cts.rpt

    # The builder gives the top two nets of every gated subtree its double-spacing rule, so the
    # store gates' 288 leaf gates brought 578 such nets beside release 1.0's 172. With them, the
    # detailed router's first pass on r20's database took 3 h 20 min of CPU (4 h 24 min in a
    # repeat), against 1 h 36 min with the rules taken off and 1 h 49 min for release 1.0. The
    # store gates' subtrees, about 30 registers each, route without the rule; the core, line
    # and Fire trees keep it as in 1.0.
    set cleared 0
    set store_leaf_gates 0
    foreach inst [[block] getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set copy [$inst getName]
        foreach name $store_gates {
            if {$copy eq $name || [string first ${name}_ $copy] == 0} {
                incr cleared [clear_tree_rules [[$inst findITerm GCLK] getNet]]
                incr store_leaf_gates
                break
            }
        }
    }
    if {$store_leaf_gates != $store_copies} {
        error "found $store_leaf_gates store leaf gates after the tree, $store_copies before it"
    }
    puts "store gate subtree nets without the non-default rule: $cleared, below $store_leaf_gates leaf gates"

    # Each register-file clock pin gets a buffer beside it, fed from the net above its leaf,
    # because two macro pins on one leaf gave its registers 73 ps of clock slew at TT (r13).
    foreach item $macro_clocks {
        drive_from_parent [lindex $item 0] macro_clock
    }

    # The clock mux flops get one local buffer on each client clock, outside the balanced
    # tree, so that no register hangs on a clock port.
    set mux_groups [dict create]
    foreach item $mux_clocks {
        set iterm [lindex $item 0]
        dict lappend mux_groups [[$iterm getNet] getName] $iterm
    }
    dict for {net_name iterms} $mux_groups {
        set buffer [local_clock_buffer $iterms u_ck_mux_clkbuf BUFx4_ASAP7_75t_SL]
        puts "[$buffer getName] drives [llength $iterms] clock mux flops from $net_name"
    }

    # The builder puts two BUFx12f in series beside the root gate, ahead of its clock pin,
    # which cost every gated register 15 ps of insertion. The nearer one is taken out.
    bypass_buffer [lindex [clock_driver [[[block] findInst u_root_cg.u_icg] findITerm CLK]] 0]
    detailed_placement
    write_db $out/${design}_tree.odb
    exit
}

# SCAN CLOCK BALANCE
# In shift, scan_clk reaches the clk_odu registers through the line tree, about 100 ps
# before the core registers (r13), and hold repair took 8,719 buffers for it. Buffers on
# the scan_clk leg of the line DFT mux bring the two means together at the slow corner.
# The functional clocks do not pass them.
if {$step eq "balance"} {
    read_corners $out/${design}_tree.odb slow
    set ::clock_tree_built 1
    read_sdc [mode_sdc shift]
    set_propagated_clock [all_clocks]
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement

    set heads {u_ck_mux.u_dft.u_ao22 u_odu_dft.u_ao22}
    set sample {}
    set index 0
    foreach pin [all_registers -clock_pins -edge_triggered] {
        if {[incr index] % 8 == 0} {
            lappend sample $pin
        }
    }
    set leg [[[block] findInst u_odu_dft.u_ao22] findITerm B1]
    for {set added 0} {$added <= 16} {incr added} {
        lassign [head_means $sample scan_clk $heads] core line
        puts [format "scan_clk balance, %d buffers: core mean %.1f ps, line mean %.1f ps" $added $core $line]
        if {$added == 0 && $core <= $line} {
            break
        }
        if {$added > 0} {
            set step_delay [expr {$line - $last_line}]
        }
        if {$added > 0 && $core - $line < $step_delay / 2.0} {
            break
        }
        set last_line $line
        delay_pin $leg scan_clk_delay $scan_delay_cell
    }
    detailed_placement
    write_db $out/${design}_balance.odb
    exit
}

# INSERTION TRIM
# Insertion is measured at the slow corner alone, in its own session, because with two
# corners loaded the path arrivals mix them.
if {$step eq "trim"} {
    read_corners $out/${design}_balance.odb slow
    set ::clock_tree_built 1
    read_sdc [mode_sdc m32]
    set_propagated_clock [all_clocks]
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement

    # The routed tree came out 19 ps earlier than this estimate (r13), so the estimate aims
    # 19 ps above the 300 to 350 ps window, by buffers ahead of the root gate and the trim.
    # m16 runs about 4 ps later through its leg of the mux, so the top leaves it room.
    set clock_pins [all_registers -clock_pins -edge_triggered]
    for {set round 1} {$round <= 3} {incr round} {
        set times [dict values [pin_insertions $clock_pins clk_fc32]]
        set early [tcl::mathfunc::min {*}$times]
        set late [tcl::mathfunc::max {*}$times]
        puts [format "clk_fc32 insertion, root buffer round %d: %.1f to %.1f ps" $round $early $late]
        if {($early + $late) / 2.0 >= $insertion_aim || ($round > 1 && $late + $step_delay > $insertion_high)} {
            break
        }
        delay_clock_cell [[block] findInst u_root_cg.u_icg] root_delay
        estimate_parasitics -placement
        set after [dict values [pin_insertions $clock_pins clk_fc32]]
        set step_delay [expr {[tcl::mathfunc::max {*}$after] - $late}]
        puts [format "buffer added ahead of the root gate: %+.1f ps" $step_delay]
    }
    trim_insertion clk_fc32 $insertion_low $insertion_high 3
    write_db $out/${design}_trim.odb
    exit
}

# TIMING REPAIR
# A session for each mode: m32 on the new tree, then m16 and shift on its result, then m32
# again, because the hold buffers of the later modes cost m32 up to 38 ps (r11). The SDC is
# read once per session, because a second read in the tree session measured the mean
# arrival with the Fire exceptions already in place, which took over ten minutes in m32.
set repair_mode [expr {[info exists ::env(REPAIR_MODE)] ? $::env(REPAIR_MODE) : "m32"}]
set first_pass [expr {[info exists ::env(REPAIR_FIRST)] && $::env(REPAIR_FIRST)}]
read_corners [expr {$first_pass ? "$out/${design}_trim.odb" : "$out/$design.odb"}]
set ::clock_tree_built 1
read_sdc [mode_sdc $repair_mode]
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
lassign [corner_slack slow max] setup
lassign [corner_slack fast min] hold
puts [format "%s before repair: setup %.1f ps, hold %.1f ps" $repair_mode $setup $hold]

# The kit's SDFH keeps an SI setup check that ignores SE, so the functional SDCs time chains
# across clock domains. Shift paths are timed in shift, so setup repair leaves SI out there.
if {$repair_mode eq "shift"} {
    repair_timing -hold -hold_margin $shift_hold_margin -max_buffer_percent 20
} else {
    set_false_path -setup -to [get_pins -hierarchical */SI]
    repair_design
    repair_timing -setup -setup_margin 10 -repair_tns 100
    repair_timing -hold -hold_margin 15 -max_buffer_percent 20
}
global_connect

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
lassign [corner_slack slow max] setup
lassign [corner_slack fast min] hold
puts [format "%s after repair: setup %.1f ps, hold %.1f ps" $repair_mode $setup $hold]

# DATABASE
write_db $out/$design.odb
write_area_report $out/area.rpt
