source flow/settings.tcl
set stop [expr {[info exists ::env(PLACE_STOP)] ? $::env(PLACE_STOP) : "detailed"}]
set out [expr {$stop eq "global" ? "$build_dir/ci" : "$build_dir/place"}]
set mode [expr {[info exists ::env(REPORT_MODE)] ? $::env(REPORT_MODE) : ""}]
set db_in [expr {$mode eq "" ? "$build_dir/floorplan/$design.odb" : "$out/$design.odb"}]
file mkdir $out

source flow/setup.tcl
source flow/lib/odb.tcl
source flow/lib/timing.tcl
source flow/scan.tcl
source flow/lib/nets.tcl

# MODE REPORT
# Each mode is timed in a session of its own on the placed database, because a
# second SDC read into one session was misread (no paths in shift).
if {$mode ne ""} {
    read_sdc [mode_sdc $mode]
    check_setup -verbose > $out/check_setup_$mode.rpt
    lassign [setup_slack] wns tns
    set file [open $out/timing_$mode.rpt w]
    puts $file [format "mode %s, slow corner, placed, ideal clocks: setup wns %.1f ps, tns %.1f ps" $mode $wns $tns]
    close $file
    report_check_types -max_delay -format slack_only >> $out/timing_$mode.rpt
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
        -fields {fanout capacitance slew} -digits 1 >> $out/timing_$mode.rpt

    # The kit's SDFH keeps an SI setup check that ignores SE, so the functional SDCs
    # also time the shift path between chained flops. This second report leaves it out.
    if {$mode ne "shift"} {
        set_false_path -to [get_pins -hierarchical */SI]
        lassign [setup_slack] wns tns
        set file [open $out/timing_${mode}_data.rpt w]
        puts $file [format "mode %s without SI endpoints: setup wns %.1f ps, tns %.1f ps" $mode $wns $tns]
        close $file
        report_check_types -max_delay -format slack_only >> $out/timing_${mode}_data.rpt
        report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
            -fields {fanout capacitance slew} -digits 1 >> $out/timing_${mode}_data.rpt
    }
    exit
}

# CONSTRAINTS
# The flow optimizes against m32, the tightest core period; every mode is reported at the end.
read_sdc [mode_sdc m32]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# GLOBAL PLACEMENT
set gpl_args [list -density $place_density]
if {$place_timing_driven} {
    lappend gpl_args -timing_driven
}
global_placement {*}$gpl_args

# SCAN CHAINS
set chained [scan_stitch $out/scan_chains.txt]
puts "scan chains: $scan_chains, flops: $chained"
global_connect

# TEST SIGNAL TREES
# The scan enable reaches every scan flop and scan_mode the test enables of the clock
# gates, the DFT clock muxes and the chain outputs. Both are held constant in the
# functional modes, where repair_design leaves them unbuffered (r13: 1.5 ns of slew
# at SS), so they get sized trees by tiles here, ahead of repair and the tree.
set se_buffers [buffer_tree scan_se $scan_se_levels scan_se]
set mode_buffers [buffer_tree [[port_net scan_mode] getName] $scan_mode_levels scan_mode]
[[block] findInst u_scan_se] swapMaster [[ord::get_db] findMaster AND2x6_ASAP7_75t_R]
puts "scan_se buffers by level: $se_buffers, scan_mode buffers: $mode_buffers"
global_connect

# CI GATE
# Legalized without repair, so that check_placement and the grid check see every cell
# on a row. Constraints are checked per mode in the report sessions.
if {$stop eq "global"} {
    set failures {}
    detailed_placement
    if {[catch {check_placement -verbose -report_file_name $out/check_placement.rpt} message]} {
        lappend failures "check_placement: $message"
    }

    set core [[block] getCoreArea]
    foreach inst [[block] getInsts] {
        if {[is_macro $inst]} {
            set box [$inst getBBox]
            if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]
                || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
                lappend failures "macro [$inst getName] outside the core"
            }
            if {[$inst getOrient] ni {R0 MY}} {
                lappend failures "macro [$inst getName] in [$inst getOrient]"
            }
        }
    }

    foreach net {VDD VSS} {
        file delete $out/grid_$net.rpt
        if {[catch {check_power_grid -net $net -error_file $out/grid_$net.rpt} message]
            || ([file exists $out/grid_$net.rpt] && [file size $out/grid_$net.rpt] > 0)} {
            lappend failures "supply $net not connected (grid_$net.rpt)"
        }
    }
    foreach inst [[block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend failures "unconnected supply [$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }

    write_db $out/$design.odb
    if {[llength $failures] > 0} {
        foreach failure [lrange $failures 0 49] {
            puts "FAIL $failure"
        }
        error "[llength $failures] CI gate failures"
    }
    puts "CI gate clean"
    exit
}

# TIE CELLS
# Synthesis leaves one tie cell of each kind, whose nets run to the register files' mask and
# data pins and to the clock mux (r24: 349.6 ps of slew at the mux's SETN and RESETN). Each
# load gets a tie cell of its own beside it, ahead of repair, so that no tie net is buffered.
repair_tie_fanout -separation 0 [lindex $tie_hi 0]/[lindex $tie_hi 1]
repair_tie_fanout -separation 0 [lindex $tie_lo 0]/[lindex $tie_lo 1]
global_connect

# PORT BUFFERS
buffer_ports -inputs -outputs

# ELECTRICAL REPAIR
repair_design
global_connect

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

# DATABASE
write_db $out/$design.odb
write_def $out/$design.def

# REPORTS
write_area_report $out/area.rpt

# IMAGE
# Supply nets are hidden, since the M5 to M9 grid would cover the cells.
save_image -width 1600 -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} $out/$design.png
