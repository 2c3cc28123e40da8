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

    # The builder puts two BUFx12f in series beside the root gate, ahead of its clock pin,
    # which cost every gated register 15 ps of insertion. The nearer one is taken out.
    bypass_buffer [lindex [clock_driver [[[block] findInst u_root_cg.u_icg] findITerm CLK]] 0]
    write_db $out/${design}_tree.odb
    exit
}

# INSERTION TRIM
# Insertion is measured at the slow corner alone, in its own session, because with two
# corners loaded the path arrivals mix them.
if {$step eq "trim"} {
    read_corners $out/${design}_tree.odb slow
    set ::clock_tree_built 1
    read_sdc [mode_sdc m32]
    set_propagated_clock [all_clocks]
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    # m16 runs about 4 ps later through its leg of the mux, so the top leaves it room under 350.
    trim_insertion clk_fc32 302.0 345.0 3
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
    repair_timing -hold -hold_margin 15 -max_buffer_percent 20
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
