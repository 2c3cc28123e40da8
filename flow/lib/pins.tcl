# Spread the ports that match a pattern evenly over part of one edge, in name order,
# each on a track of the edge's layer.
proc place_pin_group {patterns edge from to} {
    global pin_layer_ns pin_layer_ew
    set block [block]
    set die [$block getDieArea]
    set names {}
    foreach pattern $patterns {
        foreach bterm [$block getBTerms] {
            if {[string match $pattern [$bterm getName]] && [$bterm getSigType] ni {POWER GROUND}} {
                lappend names [$bterm getName]
            }
        }
    }
    set names [lsort -dictionary -unique $names]
    if {[llength $names] == 0} {
        error "no ports match $patterns"
    }
    if {$edge in {west east}} {
        set layer $pin_layer_ew
        set low [um [$die yMin]]
        set span [um [$die dy]]
    } else {
        set layer $pin_layer_ns
        set low [um [$die xMin]]
        set span [um [$die dx]]
    }
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set width [um [$tech_layer getWidth]]
    set pitch [um [$tech_layer getPitch]]
    set start [expr {$low + $from * $span}]
    set step [expr {($to - $from) * $span / [llength $names]}]
    if {$step < 2 * $pitch} {
        error "ports $patterns need [expr {2 * $pitch * [llength $names]}] um on the $edge edge"
    }
    set index 0
    foreach name $names {
        set position [snap [expr {$start + ($index + 0.5) * $step}] $pitch]
        switch $edge {
            west  { set location [list [um [$die xMin]] $position]; set size [list [expr {4 * $width}] $width] }
            east  { set location [list [um [$die xMax]] $position]; set size [list [expr {4 * $width}] $width] }
            north { set location [list $position [um [$die yMax]]]; set size [list $width [expr {4 * $width}]] }
            south { set location [list $position [um [$die yMin]]]; set size [list $width [expr {4 * $width}]] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
        incr index
    }
    return [llength $names]
}
