source flow/settings.tcl
source flow/lib/odb.tcl
source flow/lib/timing.tcl
source flow/lib/corners.tcl
source flow/lib/report.tcl

set odb_path [expr {[info exists ::env(CLOCK_ODB)] ? $::env(CLOCK_ODB) : "$build_dir/final/$design.odb"}]
set out [expr {[info exists ::env(CLOCK_OUT)] ? $::env(CLOCK_OUT) : "$build_dir/checks/clocks"}]
set step [expr {[info exists ::env(CLOCK_STEP)] ? $::env(CLOCK_STEP) : "verdict"}]
set check_modes [expr {[info exists ::env(CLOCK_MODES)] ? $::env(CLOCK_MODES) : {m32 m16 shift}}]
set check_corners [expr {[info exists ::env(CLOCK_CORNERS)] ? $::env(CLOCK_CORNERS) : {slow fast}}]
set spef_path $out/$design.spef
file mkdir $out

proc is_routed {} {
    foreach net [[block] getNets] {
        if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
            return 1
        }
    }
    return 0
}

# VERDICT
# Limits at SS in m32 and m16, in ps. Skew is judged as the spread of insertion over
# every register of a clock, macros included. OpenSTA's figure is reported beside it
# but not judged, because its worst pair can be a clock gating check (see run r06).
if {$step eq "verdict"} {
    set insertion_max 350.0
    set core_floor 300.0
    set skew_max 80.0

    set figures {}
    set names {}
    set failures {}
    if {![file exists $odb_path]} {
        lappend failures "no database $odb_path"
    }
    foreach mode $check_modes {
        foreach corner $check_corners {
            set path $out/figures_${mode}_$corner.txt
            if {![file exists $path]} {
                lappend failures "no figures for $mode at $corner"
                continue
            }
            set file [open $path]
            foreach line [split [read $file] \n] {
                if {[lindex $line 0] eq "FIGURE"} {
                    dict set figures [lindex $line 1] [lindex $line 2]
                    lappend names [lindex $line 1]
                }
            }
            close $file
        }
    }

    set parasitics none
    if {[file exists $out/parasitics.txt]} {
        set file [open $out/parasitics.txt]
        set parasitics [string trim [read $file]]
        close $file
    } else {
        lappend failures "parasitics step did not finish"
    }

    foreach mode [lsearch -all -inline -regexp $check_modes {^m(32|16)$}] {
        set core [dict get {m32 clk_fc32 m16 clk_fc16} $mode]
        foreach clock [list $core clk_odu] {
            set key ${mode}_slow_$clock
            if {![dict exists $figures ${key}_flops] || [dict get $figures ${key}_flops] == 0} {
                lappend failures "no registers on $clock in $mode"
                continue
            }
            set least [dict get $figures ${key}_least_ps]
            set most [dict get $figures ${key}_most_ps]
            set spread [dict get $figures ${key}_range_ps]
            if {$most > $insertion_max} {
                lappend failures "$clock insertion up to $most ps in $mode"
            }
            if {$clock eq $core && $least < $core_floor} {
                lappend failures "$clock insertion from $least ps in $mode"
            }
            if {$spread > $skew_max} {
                lappend failures "$clock skew $spread ps in $mode"
            }
        }
    }

    set result [open $out/result.txt w]
    puts $result "FIGURE database $odb_path"
    puts $result "FIGURE parasitics $parasitics"
    puts $result "FIGURE insertion_limit_ps $insertion_max"
    puts $result "FIGURE core_insertion_floor_ps $core_floor"
    puts $result "FIGURE skew_limit_ps $skew_max"
    foreach name $names {
        puts $result "FIGURE $name [dict get $figures $name]"
    }
    puts $result [expr {[llength $failures] ? "FAIL: [join $failures {, }]" : "PASS"}]
    close $result
    exit
}

# PARASITICS
# A routed database is extracted once into this folder; the report sessions read the SPEF.
# An unrouted one is timed on placement estimates in each session.
if {$step eq "extract"} {
    file delete $spef_path $out/parasitics.txt
    read_corners $odb_path slow
    if {[is_routed]} {
        extract_spef $spef_path
        set parasitics extracted
    } else {
        set parasitics placement_estimate
    }
    set file [open $out/parasitics.txt w]
    puts $file $parasitics
    close $file
    exit
}

# DESIGN AND MODE
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set start [clock seconds]
read_corners $odb_path $corner
set ::clock_tree_built 1
read_sdc [mode_sdc $mode]
set_propagated_clock [all_clocks]

if {[is_routed]} {
    if {![file exists $spef_path]} {
        error "routed database but no extracted parasitics in $spef_path"
    }
    read_spef $spef_path
    set parasitics extracted
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics placement_estimate
}

# FAULT
# CLOCK_FAULT_DERATE slows the cell that drives the clock pin of one register of the
# core clock by that factor, early and late, as a weak leaf buffer would. It is used
# only to see the check fail.
if {[info exists ::env(CLOCK_FAULT_DERATE)] && $::env(CLOCK_FAULT_DERATE) ne ""} {
    set core_clock [get_clocks [dict get {m32 clk_fc32 m16 clk_fc16 shift scan_clk} $mode]]
    set names [lmap pin [all_registers -clock $core_clock -clock_pins -edge_triggered] {get_full_name $pin}]
    set fault_pin [lindex [lsort $names] 0]
    set driver [get_pins -of_objects [get_nets -of_objects [get_pins $fault_pin]] -filter "direction == output"]
    set fault_cell [get_cells -of_objects $driver]
    set_timing_derate -cell_delay -early $::env(CLOCK_FAULT_DERATE) $fault_cell
    set_timing_derate -cell_delay -late $::env(CLOCK_FAULT_DERATE) $fault_cell
    puts "fault: [get_full_name $fault_cell] derated by $::env(CLOCK_FAULT_DERATE), clock of $fault_pin"
}

# INSERTION
# As in the stage reports, by clock port.
proc pin_insertion {pins} {
    set times {}
    dict for {pin entries} [pin_insertions $pins] {
        foreach {port time} $entries {
            dict lappend times $port $time
        }
    }
    return $times
}

set macro_pins {}
set flop_pins {}
foreach pin [all_registers -clock_pins -edge_triggered] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne $macro_master} {
        lappend flop_pins $pin
    }
}
foreach cell [get_cells -filter "ref_name == $macro_master"] {
    foreach name {wclk rclk} {
        lappend macro_pins [get_pins [get_full_name $cell]/$name]
    }
}
set flops [pin_insertion $flop_pins]
set macros [pin_insertion $macro_pins]

# OPENSTA SKEW
# The figure as OpenSTA prints it, clock uncertainty included, with its two pins.
set side [expr {$corner eq "slow" ? "setup" : "hold"}]
set skew_report $out/skew_${mode}_$corner.rpt
report_clock_skew -$side -digits 1 > $skew_report
set sta_skew {}
set clock ""
set file [open $skew_report]
foreach line [split [read $file] \n] {
    if {[regexp {^Clock (\S+)} $line -> clock]} {
        set pins {}
        set uncertainty 0.0
    } elseif {[regexp {^\s*(-?[0-9.]+) (source|target) latency (\S+)} $line -> value kind pin]} {
        lappend pins $pin
    } elseif {[regexp {^\s*(-?[0-9.]+) clock uncertainty} $line -> value]} {
        set uncertainty $value
    } elseif {[regexp {^\s*(-?[0-9.]+) (setup|hold) skew} $line -> value]} {
        dict set sta_skew $clock [list $value $uncertainty [join $pins ,]]
    }
}
close $file

# FIGURES
set lines {}
set prefix ${mode}_$corner
foreach port [lsort [dict keys [dict merge $flops $macros]]] {
    set all {}
    foreach {kind times} [list flops $flops macro_pins $macros] {
        set values [expr {[dict exists $times $port] ? [dict get $times $port] : {}}]
        lappend lines "FIGURE ${prefix}_${port}_$kind [llength $values]"
        if {[llength $values]} {
            lappend lines [format "FIGURE %s_%s_%s_mean_ps %.1f" $prefix $port $kind [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
            lappend lines [format "FIGURE %s_%s_%s_least_ps %.1f" $prefix $port $kind [tcl::mathfunc::min {*}$values]]
            lappend lines [format "FIGURE %s_%s_%s_most_ps %.1f" $prefix $port $kind [tcl::mathfunc::max {*}$values]]
        }
        lappend all {*}$values
    }
    set least [tcl::mathfunc::min {*}$all]
    set most [tcl::mathfunc::max {*}$all]
    lappend lines [format "FIGURE %s_%s_least_ps %.1f" $prefix $port $least]
    lappend lines [format "FIGURE %s_%s_most_ps %.1f" $prefix $port $most]
    lappend lines [format "FIGURE %s_%s_range_ps %.1f" $prefix $port [expr {$most - $least}]]
    if {[dict exists $sta_skew $port]} {
        lassign [dict get $sta_skew $port] value uncertainty pins
        lappend lines "FIGURE ${prefix}_${port}_sta_skew_ps $value"
        lappend lines "FIGURE ${prefix}_${port}_sta_uncertainty_ps $uncertainty"
        lappend lines "FIGURE ${prefix}_${port}_sta_skew_pins $pins"
    }
}
lappend lines "FIGURE parasitics_$prefix $parasitics"
lappend lines "FIGURE run_seconds_$prefix [expr {[clock seconds] - $start}]"

set file [open $out/figures_$prefix.txt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
