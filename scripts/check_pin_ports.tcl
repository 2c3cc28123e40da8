source flow/settings.tcl
source flow/lib/timing.tcl
source flow/lib/corners.tcl

set odb_path [expr {[info exists ::env(PIN_ODB)] ? $::env(PIN_ODB) : "$build_dir/cts/$design.odb"}]
set out [expr {[info exists ::env(PIN_OUT)] ? $::env(PIN_OUT) : "$build_dir/checks/pin_ports"}]
set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : ""}]
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "slow"}]
file mkdir $out

# CLIENT BANK TREE
# The client bank's tree is given at SS only. At FF it is taken to shrink as our own
# tree does (mean insertion 198 ps at FF against 307 ps at SS).
set latency(slow) [expr {[info exists ::env(CLIENT_LATENCY)] ? $::env(CLIENT_LATENCY) : 350}]
set latency(fast) [expr {$latency(slow) * 0.644}]

# VERDICT
if {$mode eq ""} {
    set figures {}
    foreach path [lsort [glob -nocomplain $out/figures_*.txt]] {
        set file [open $path]
        foreach line [split [read $file] \n] {
            if {[lindex $line 0] eq "FIGURE"} {
                dict set figures [lindex $line 1] [lindex $line 2]
            }
        }
        close $file
    }
    set result [open $out/result.txt w]
    puts $result [format "FIGURE client_latency_slow_ps %.1f" $latency(slow)]
    puts $result [format "FIGURE client_latency_fast_ps %.1f" $latency(fast)]
    set failures {}
    foreach mode {m32 m16} {
        foreach bus {cl_rx cl_tx} {
            foreach check {setup hold} {
                set name ${bus}_${check}_${mode}_ps
                if {![dict exists $figures $name]} {
                    lappend failures "no figure $name"
                    continue
                }
                set slack [dict get $figures $name]
                puts $result "FIGURE $name $slack"
                puts $result "FIGURE ${bus}_${check}_${mode}_failing [dict get $figures ${bus}_${check}_${mode}_failing]"
                if {$slack < 0} {
                    lappend failures "$bus $check $slack ps in $mode"
                }
            }
        }
    }
    foreach name [lsort [dict keys $figures run_seconds_*]] {
        puts $result "FIGURE $name [dict get $figures $name]"
    }
    puts $result [expr {[llength $failures] ? "FAIL: [join $failures {, }]" : "PASS"}]
    close $result
    exit
}

# DESIGN AND MODE
set start [clock seconds]
set core_clock [dict get {m32 clk_fc32 m16 clk_fc16} $mode]
set budget [dict get {m32 380 m16 470} $mode]
read_corners $odb_path $corner
set ::clock_tree_built 1
read_sdc [mode_sdc $mode]
set_propagated_clock [all_clocks]

# PARASITICS
set spef_path [file rootname $odb_path].spef
if {[file exists $spef_path]} {
    read_spef $spef_path
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# PIN CLOCK
# The sign-off delays on the west ports have a reference pin, which OpenSTA can't replace,
# so the pin-clock delays are added beside them and only the paths of client_clk are read.
create_clock -name client_clk -period [get_property [get_clocks $core_clock] period]
set_clock_latency -source $latency($corner) [get_clocks client_clk]
set_clock_uncertainty -setup [dict get {m32 30 m16 35} $mode] [get_clocks client_clk]
set_clock_uncertainty -hold 10 [get_clocks client_clk]

set west_in [get_ports cl_* -filter "direction == input"]
set west_out [get_ports cl_* -filter "direction == output"]
set_input_delay -clock client_clk -max $budget -add_delay $west_in
set_input_delay -clock client_clk -min 0 -add_delay $west_in
set_output_delay -clock client_clk -max $budget -add_delay $west_out
set_output_delay -clock client_clk -min 0 -add_delay $west_out

# WORST PATHS
set side [expr {$corner eq "slow" ? "max" : "min"}]
set check [expr {$corner eq "slow" ? "setup" : "hold"}]
set report $out/paths_${mode}_$corner.rpt
file delete $report
set lines {}
foreach {bus direction} {cl_rx -from cl_tx -to} {
    set worst {}
    set failing 0
    foreach path_end [find_timing_paths $direction [get_clocks client_clk] -path_delay $side -group_path_count 1000] {
        set slack [expr {[$path_end slack] * 1e12}]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        if {$slack < 0} {
            incr failing
        }
    }
    if {$worst ne ""} {
        lappend lines [format "FIGURE %s_%s_%s_ps %.1f" $bus $check $mode $worst]
        lappend lines "FIGURE ${bus}_${check}_${mode}_failing $failing"
    }
    report_checks $direction [get_clocks client_clk] -path_delay $side -format full_clock_expanded \
        -fields {fanout capacitance slew} -digits 1 >> $report
}
lappend lines "FIGURE run_seconds_${mode}_$corner [expr {[clock seconds] - $start}]"

set file [open $out/figures_${mode}_$corner.txt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
