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
# spreads them afterwards. A tie cell whose loads all move goes with them, so
# that its net stays short.
proc move_instances {patterns x y} {
    set moved 0
    set names {}
    foreach inst [[block] getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                $inst setLocation [dbu $x] [dbu $y]
                $inst setPlacementStatus PLACED
                lappend names [$inst getName]
                incr moved
                break
            }
        }
    }
    foreach inst [[block] getInsts] {
        if {![string match TIE* [[$inst getMaster] getName]]} {
            continue
        }
        set loads {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL"} {
                foreach other [$net getITerms] {
                    if {[$other isInputSignal]} {
                        lappend loads [[$other getInst] getName]
                    }
                }
                if {[llength [$net getBTerms]] > 0} {
                    lappend loads ""
                }
            }
        }
        set outside 0
        foreach load $loads {
            if {$load ni $names} {
                set outside 1
            }
        }
        if {[llength $loads] > 0 && !$outside} {
            $inst setLocation [dbu $x] [dbu $y]
            $inst setPlacementStatus PLACED
            incr moved
        }
    }
    return $moved
}

# The clock cell that drives an input pin, and the input of that cell on its own clock
# path, as a pair of odb objects; NULL where a port or nothing drives the pin.
proc clock_driver {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return NULL
    }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            set inst [$other getInst]
            foreach pin {A CLK} {
                set input [$inst findITerm $pin]
                if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                    return [list $inst $input]
                }
            }
        }
    }
    return NULL
}

# The clock cells above a sink, nearest first, up to the first that matches stop.
proc clock_chain {iterm stop} {
    set chain {}
    while {[set driver [clock_driver $iterm]] ne "NULL"} {
        lassign $driver inst iterm
        if {[string match $stop [$inst getName]]} {
            break
        }
        lappend chain $inst
    }
    return $chain
}

# An instance name not yet taken: the name itself, or with a number after it. A later
# trim on a routed database finds the tree stage's buffers.
proc free_name {name} {
    set candidate $name
    set count 0
    while {[[block] findInst $candidate] ne "NULL"} {
        set candidate ${name}_[incr count]
    }
    return $candidate
}

# A clock buffer ahead of a clock cell's input, beside it.
proc delay_clock_cell {inst name} {
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
        set iterm [$inst findITerm CLK]
    }
    delay_pin $iterm $name BUFx4_ASAP7_75t_SL
}

# A buffer ahead of one input pin, beside its cell.
proc delay_pin {iterm name master_name} {
    set inst [$iterm getInst]
    set net [$iterm getNet]
    set name [free_name $name]
    set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $master_name] $name]
    set output [odb::dbNet_create [block] ${name}_clk]
    $output setSigType CLOCK
    $iterm disconnect
    $iterm connect $output
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    global_connect
}

# A clock pin taken off its leaf net and driven by a buffer of its own beside it, fed
# from the net that feeds the leaf buffer.
proc drive_from_parent {iterm name} {
    lassign [clock_driver $iterm] leaf input
    # Behind a clock gate the buffer stays on the gate's own net.
    set source [$input getNet]
    if {![string match BUF* [[$leaf getMaster] getName]]} {
        set source [$iterm getNet]
    }
    set name [free_name $name]
    set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster BUFx8_ASAP7_75t_SL] $name]
    set output [odb::dbNet_create [block] ${name}_clk]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $output
    $iterm disconnect
    $iterm connect $output
    lassign [$iterm getAvgXY] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    global_connect
}

# Move the loads of a buffer onto its input net and delete it.
proc bypass_buffer {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

# Bring every register of the core tree inside [low, high] ps of insertion from port.
# A late macro clock pin gets a buffer of its own beside it, fed from the net above its leaf. Other late sinks lose the tree
# builder's delay buffer above them, or else their nearest clock cell not yet made larger
# is made larger; early sinks get a buffer ahead of the highest clock cell
# above them. A cell changes only where every sink below it has room, and each
# pass is timed again.
proc trim_insertion {port low high passes {pins ""} {legalize 1}} {
    if {$pins eq ""} {
        set pins [all_registers -clock_pins -edge_triggered]
    }
    set larger {
        BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
        BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
        ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL
        ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL
    }
    set added 0
    set resized_before [dict create]
    set moved_before [dict create]
    for {set pass 1} {$pass <= $passes} {incr pass} {
        set times [pin_insertions $pins $port]
        set least [dict create]
        set most [dict create]
        set chains [dict create]
        dict for {pin time} $times {
            set chain [clock_chain [sta::sta_to_db_pin $pin] u_root_cg.*]
            dict set chains $pin $chain
            foreach inst $chain {
                set name [$inst getName]
                if {![dict exists $least $name] || $time < [dict get $least $name]} {
                    dict set least $name $time
                }
                if {![dict exists $most $name] || $time > [dict get $most $name]} {
                    dict set most $name $time
                }
            }
        }
        set values [dict values $times]
        set late 0
        set early 0
        set bypassed {}
        set delayed {}
        set resized 0
        set changed [dict create]
        set macro_pins {}
        dict for {pin time} $times {
            if {$time > $high} {
                incr late
                set iterm [sta::sta_to_db_pin $pin]
                if {[is_macro [$iterm getInst]] && ![dict exists $moved_before $pin]} {
                    dict set changed $pin 1
                    dict set moved_before $pin 1
                    lappend macro_pins $iterm
                    continue
                }
                set chain [dict get $chains $pin]
                set target NULL
                foreach inst $chain {
                    if {[string match delaybuf* [$inst getName]] && [dict get $least [$inst getName]] >= $low + 20.0} {
                        set target $inst
                        break
                    }
                }
                if {$target ne "NULL"} {
                    if {![dict exists $changed [$target getName]]} {
                        dict set changed [$target getName] 1
                        lappend bypassed $target
                    }
                    continue
                }
                foreach inst $chain {
                    set name [$inst getName]
                    set master [[$inst getMaster] getName]
                    if {[dict exists $changed $name]} {
                        break
                    }
                    if {[dict exists $resized_before $name]} {
                        continue
                    }
                    if {[dict exists $larger $master] && [dict get $least $name] >= $low + 10.0} {
                        $inst swapMaster [[ord::get_db] findMaster [dict get $larger $master]]
                        dict set changed $name 1
                        incr resized
                        break
                    }
                }
            } elseif {$time < $low} {
                incr early
                set chain [dict get $chains $pin]
                set target NULL
                foreach inst $chain {
                    if {[dict get $most [$inst getName]] <= $high - 25.0} {
                        set target $inst
                    }
                }
                if {$target ne "NULL" && ![dict exists $changed [$target getName]]} {
                    dict set changed [$target getName] 1
                    lappend delayed $target
                }
            }
        }
        puts [format "trim pass %d: %d sinks, %.1f to %.1f ps, %d late, %d early, %d buffers bypassed, %d added, %d cells resized, %d macro pins given a buffer" \
            $pass [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
            $late $early [llength $bypassed] [llength $delayed] $resized [llength $macro_pins]]
        if {[dict size $changed] == 0} {
            return
        }
        foreach inst $bypassed {
            dict unset changed [$inst getName]
            bypass_buffer $inst
        }
        set resized_before [dict merge $resized_before $changed]
        foreach inst $delayed {
            delay_clock_cell $inst trim_${pass}_[incr added]
        }
        foreach iterm $macro_pins {
            drive_from_parent $iterm trim_${pass}_[incr added]
        }
        # On a routed database the caller legalizes with the unchanged cells locked, and
        # the extracted parasitics stay loaded, so a single pass is made there.
        if {$legalize} {
            detailed_placement
            estimate_parasitics -placement
        }
    }
    set values [dict values [pin_insertions $pins $port]]
    puts [format "trim result: %d sinks, %.1f to %.1f ps" [llength $values] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# One buffer beside a group of clock pins that share a net, driving them from that net
# on a net of its own.
proc local_clock_buffer {iterms name master_name} {
    set input [[lindex $iterms 0] getNet]
    set name [free_name $name]
    set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $master_name] $name]
    set output [odb::dbNet_create [block] ${name}_clk]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    set sx 0
    set sy 0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        incr sx $x
        incr sy $y
        $iterm disconnect
        $iterm connect $output
    }
    $buffer setLocation [expr {$sx / [llength $iterms]}] [expr {$sy / [llength $iterms]}]
    $buffer setPlacementStatus PLACED
    global_connect
    return $buffer
}

# The cell at the head of a sink's clock path: the first cell above it without an A or
# CLK input on the path, such as a DFT clock mux.
proc clock_head {iterm} {
    set head ""
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return $head
        }
        set driver NULL
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq "NULL"} {
            return $head
        }
        set inst [$driver getInst]
        set head [$inst getName]
        set next NULL
        foreach pin {A CLK} {
            set input [$inst findITerm $pin]
            if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                set next $input
                break
            }
        }
        if {$next eq "NULL"} {
            return $head
        }
        set iterm $next
    }
}

# Mean insertion from a port over the sinks that each of two clock heads reaches.
proc head_means {pins port heads} {
    set sums [dict create]
    dict for {pin time} [pin_insertions $pins $port] {
        set head [clock_head [sta::sta_to_db_pin $pin]]
        if {$head in $heads} {
            dict lappend sums $head $time
        }
    }
    set means {}
    foreach head $heads {
        if {![dict exists $sums $head]} {
            error "no sink of $port below $head"
        }
        set times [dict get $sums $head]
        lappend means [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
    return $means
}

# Takes the non-default rule off a clock net and the nets of the buffers below it, and
# returns how many nets had one.
proc clear_tree_rules {net} {
    set cleared 0
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr cleared
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    incr cleared [clear_tree_rules [$output getNet]]
                }
            }
        }
    }
    return $cleared
}
