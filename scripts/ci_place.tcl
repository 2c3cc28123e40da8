# CI gate placement: flow/place.tcl with PLACE_STOP=global, without the timing-driven mode.
# The gate judges constraints, legality and the grid, not slack, and the timing-driven mode's
# virtual repairs take about 13 of its 15 minutes. The full build's placement is unchanged,
# since it runs flow/place.tcl directly.
rename global_placement global_placement_of_the_tool
proc global_placement {args} {
    global_placement_of_the_tool {*}[lsearch -all -inline -not -exact $args -timing_driven]
}
source flow/place.tcl
