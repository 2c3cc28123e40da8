source flow/settings.tcl
source flow/lib/odb.tcl
source flow/lib/timing.tcl
source flow/lib/report.tcl

set odb_path [expr {[info exists ::env(STANDBY_ODB)] ? $::env(STANDBY_ODB) : "$build_dir/final/$design.odb"}]
set activity [expr {[info exists ::env(STANDBY_ACTIVITY)] ? $::env(STANDBY_ACTIVITY) : "$build_dir/checks/activity"}]
set out [expr {[info exists ::env(STANDBY_OUT)] ? $::env(STANDBY_OUT) : "$build_dir/checks/standby"}]
set case [expr {[info exists ::env(STANDBY_CASE)] ? $::env(STANDBY_CASE) : ""}]
file mkdir $out

set cases {m32 standby}

# VERDICT
# Standby standard-cell power is held to 15% of M32 full load. A VCD that annotates
# under 90% of the cell outputs leaves much of the power to propagated default
# activity, so such a run fails as well. Escaped instance names written with their
# backslash are one cause: OpenSTA finds none of them.
if {$case eq ""} {
    set ratio_limit 0.15
    set annotated_floor 0.9
    set figures {}
    set names {}
    set failures {}
    if {![file exists $odb_path]} {
        lappend failures "no database $odb_path"
    }
    foreach name $cases {
        if {![file exists $activity/$name.vcd]} {
            lappend failures "no VCD $activity/$name.vcd"
            continue
        }
        if {![file exists $out/figures_$name.txt]} {
            lappend failures "no power figures for $name (see $out/$name.log)"
            continue
        }
        set file [open $out/figures_$name.txt]
        foreach line [split [read $file] \n] {
            if {[lindex $line 0] eq "FIGURE"} {
                dict set figures [lindex $line 1] [lindex $line 2]
                lappend names [lindex $line 1]
            }
        }
        close $file
        set share [dict get $figures ${name}_annotated_share]
        if {$share < $annotated_floor} {
            lappend failures [format "%s VCD annotates %.1f%% of cell outputs" $name [expr {100 * $share}]]
        }
    }

    set result [open $out/result.txt w]
    puts $result "FIGURE database $odb_path"
    puts $result "FIGURE ratio_limit $ratio_limit"
    foreach name $names {
        puts $result "FIGURE $name [dict get $figures $name]"
    }
    if {[dict exists $figures m32_cells_w] && [dict exists $figures standby_cells_w]} {
        set load [dict get $figures m32_cells_w]
        set standby [dict get $figures standby_cells_w]
        if {$load <= 0} {
            lappend failures "M32 standard-cell power is $load W"
        } else {
            set ratio [expr {$standby / $load}]
            puts $result [format "FIGURE standby_ratio %.4f" $ratio]
            if {$ratio > $ratio_limit} {
                lappend failures [format "standby standard-cell power %.1f%% of M32 load, over %.0f%%" \
                    [expr {100 * $ratio}] [expr {100 * $ratio_limit}]]
            }
        }
    }
    puts $result [expr {[llength $failures] ? "FAIL: [join $failures {, }]" : "PASS"}]
    close $result
    exit
}

# DESIGN
set start [clock seconds]
set vcd_path $activity/$case.vcd
if {![file exists $vcd_path]} {
    error "no VCD $vcd_path"
}
# The scope may be written with dots, as a simulator prints it; OpenSTA takes slashes.
set file [open $activity/scope.txt]
set scope [string map {. /} [string trim [read $file]]]
close $file

# Power is taken at the typical corner, at which the register files are modelled too.
# A kit without typical Liberty falls back to SS, and the figures say so.
set power_corner TT
foreach lib [corner_libs TT $vt_tags] {
    if {![file exists $lib]} {
        set power_corner SS
    }
}
source $platform_dir/liberty_suppressions.tcl
foreach lib [corner_libs $power_corner $vt_tags] {
    read_liberty $lib
}
read_liberty $macro_lib
read_db $odb_path
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.1e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.1e-01

set ::clock_tree_built 1
read_sdc [mode_sdc m32]
set_propagated_clock [all_clocks]

# PARASITICS
# The final stage's SPEF beside the database, else an own extraction of a routed
# database, else placement estimates.
set routed 0
foreach net [[block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
set spef_path [file rootname $odb_path].spef
if {[file exists $spef_path]} {
    read_spef $spef_path
    set parasitics final_spef
} elseif {$routed} {
    extract_spef $out/${design}_$case.spef
    set parasitics extracted
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics placement_estimate
}

# ACTIVITY
# Coverage is counted on cell outputs, because an input pin takes its net's driver
# activity whether or not the VCD names it.
read_vcd -scope $scope $vcd_path
report_activity_annotation > $out/annotation_$case.rpt
set drivers 0
set annotated 0
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
    incr drivers
    if {[lindex [get_property $pin activity] 2] eq "vcd"} {
        incr annotated
    }
}
if {$drivers == 0} {
    error "no cell outputs"
}

# POWER
# Internal, switching, leakage and total of the design; the register files are summed
# from their instances and taken out.
report_power > $out/power_$case.rpt
set scene [sta::cmd_scene]
set design_power [lrange [sta::design_power $scene] 0 3]
set macro_power {0.0 0.0 0.0 0.0}
set macro_count 0
foreach cell [get_cells -filter "ref_name == $macro_master"] {
    set power [sta::instance_power $cell $scene]
    set macro_power [lmap sum $macro_power part $power {expr {$sum + $part}}]
    incr macro_count
}
set cell_power [lmap all $design_power part $macro_power {expr {$all - $part}}]

set lines {}
lappend lines "FIGURE ${case}_vcd $vcd_path"
lappend lines "FIGURE ${case}_scope $scope"
lappend lines "FIGURE ${case}_liberty_corner $power_corner"
lappend lines "FIGURE ${case}_parasitics $parasitics"
lappend lines "FIGURE ${case}_cell_outputs $drivers"
lappend lines "FIGURE ${case}_annotated_outputs $annotated"
lappend lines [format "FIGURE %s_annotated_share %.4f" $case [expr {double($annotated) / $drivers}]]
foreach part {internal switching leakage} value [lrange $cell_power 0 2] {
    lappend lines [format "FIGURE %s_cells_%s_w %.4e" $case $part $value]
}
lappend lines [format "FIGURE %s_cells_w %.4e" $case [lindex $cell_power 3]]
lappend lines "FIGURE ${case}_macros $macro_count"
lappend lines [format "FIGURE %s_macros_w %.4e" $case [lindex $macro_power 3]]
lappend lines [format "FIGURE %s_total_w %.4e" $case [lindex $design_power 3]]
lappend lines "FIGURE ${case}_run_seconds [expr {[clock seconds] - $start}]"

set file [open $out/figures_$case.txt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
