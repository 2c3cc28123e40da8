# Detach the named clock pins of every macro. Each keeps the nearest register on
# its net, whose leaf net it joins again once the tree is built.
proc detach_macro_clocks {pin_names} {
    set detached {}
    foreach inst [[block] getInsts] {
        if {![is_macro $inst]} {
            continue
        }
        foreach pin_name $pin_names {
            set iterm [$inst findITerm $pin_name]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            set nearest NULL
            set best Inf
            foreach other [$net getITerms] {
                if {![regexp {^(SDF|DFF)} [[[$other getInst] getMaster] getName]]} {
                    continue
                }
                lassign [[$other getInst] getLocation] ox oy
                set distance [expr {abs($ox - $x) + abs($oy - $y)}]
                if {$distance < $best} {
                    set best $distance
                    set nearest $other
                }
            }
            if {$nearest eq "NULL"} {
                error "no register beside [$inst getName]/$pin_name on [$net getName]"
            }
            $iterm disconnect
            lappend detached [list $iterm $nearest]
        }
    }
    return $detached
}

# Detach the clock pins of the registers that match a pattern and sit on a raw clock
# net, such as the clock mux's own flops. Each keeps the gate on the same net, whose
# net it joins again after the tree, so the tree builder neither buffers nor delays it.
proc detach_gate_registers {pattern} {
    set detached {}
    foreach inst [[block] getInsts] {
        if {![string match $pattern [$inst getName]] || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
            continue
        }
        set iterm [$inst findITerm CLK]
        set gate NULL
        foreach other [[$iterm getNet] getITerms] {
            if {![regexp {^(SDF|DFF)} [[[$other getInst] getMaster] getName]] && [$other isInputSignal]} {
                set gate $other
            }
        }
        if {$gate eq "NULL"} {
            error "no gate beside [$inst getName] on [[$iterm getNet] getName]"
        }
        $iterm disconnect
        lappend detached [list $iterm $gate]
    }
    return $detached
}

# Join each detached clock pin to the net of the pin it kept.
proc attach_clocks {detached} {
    foreach item $detached {
        lassign $item iterm register
        $iterm connect [$register getNet]
    }
}

# Split the loads of a clock gate into groups of about group_size by k-means on
# their locations, and give each group its own copy of the gate at its centre.
# The copies keep the gate's name with a number, so the SDC still finds them.
proc clone_gate {name group_size master_name} {
    set block [block]
    set gate [$block findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    $gate swapMaster $master
    set output_term [$gate findITerm GCLK]
    set output [$output_term getNet]

    set sinks {}
    foreach iterm [$output getITerms] {
        if {$iterm ne $output_term} {
            lassign [[$iterm getInst] getLocation] x y
            lappend sinks [list $iterm $x $y]
        }
    }
    set count [expr {max(1, round(double([llength $sinks]) / $group_size))}]

    # Start from sinks spread along x, then move each centre to its group's mean.
    set sorted [lsort -integer -index 1 $sinks]
    set centres {}
    for {set k 0} {$k < $count} {incr k} {
        set seed [lindex $sorted [expr {($k * [llength $sorted] + [llength $sorted] / 2) / $count}]]
        lappend centres [lrange $seed 1 2]
    }
    for {set pass 0} {$pass < 20} {incr pass} {
        set groups [lrepeat $count {}]
        foreach sink $sinks {
            lassign $sink iterm x y
            set best Inf
            set chosen 0
            for {set k 0} {$k < $count} {incr k} {
                lassign [lindex $centres $k] cx cy
                set distance [expr {abs($cx - $x) + abs($cy - $y)}]
                if {$distance < $best} {
                    set best $distance
                    set chosen $k
                }
            }
            lset groups $chosen [linsert [lindex $groups $chosen] end $sink]
        }
        set moved 0
        for {set k 0} {$k < $count} {incr k} {
            set group [lindex $groups $k]
            if {[llength $group] == 0} {
                continue
            }
            set sx 0
            set sy 0
            foreach sink $group {
                incr sx [lindex $sink 1]
                incr sy [lindex $sink 2]
            }
            set centre [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
            if {$centre ne [lindex $centres $k]} {
                set moved 1
            }
            lset centres $k $centre
        }
        if {!$moved} {
            break
        }
    }

    set copies 0
    for {set k 0} {$k < $count} {incr k} {
        set group [lindex $groups $k]
        if {[llength $group] == 0} {
            continue
        }
        if {$copies == 0} {
            set copy $gate
            set net $output
        } else {
            set copy [odb::dbInst_create $block $master ${name}_$copies]
            foreach pin {CLK ENA SE} {
                [$copy findITerm $pin] connect [net_of $gate $pin]
            }
            set net [odb::dbNet_create $block [$output getName]_$copies]
            $net setSigType CLOCK
            [$copy findITerm GCLK] connect $net
            foreach sink $group {
                set iterm [lindex $sink 0]
                $iterm disconnect
                $iterm connect $net
            }
        }
        lassign [lindex $centres $k] cx cy
        $copy setLocation $cx $cy
        $copy setPlacementStatus PLACED
        incr copies
    }
    return $copies
}

# Move instances whose names match a pattern to a point in um; legalization
# spreads them afterwards.
proc move_instances {patterns x y} {
    set moved 0
    foreach inst [[block] getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                $inst setLocation [dbu $x] [dbu $y]
                $inst setPlacementStatus PLACED
                incr moved
                break
            }
        }
    }
    return $moved
}
