proc mode_sdc {mode} {
    global design
    set path flow/sdc/${design}_$mode.sdc
    if {![file exists $path]} {
        error "no SDC for mode $mode ($path)"
    }
    return $path
}

# Setup slack of the loaded mode at the slow corner, in ps.
proc setup_slack {} {
    set scene [sta::find_scene default]
    set wns [expr {[sta::worst_slack_scene $scene max] * 1e12}]
    set tns [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}]
    return [list $wns $tns]
}
