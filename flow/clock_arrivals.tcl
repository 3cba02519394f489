# Clock arrival helpers of the top's south strip, used by the retime and
# route stages.
proc clock_tree_nets {clock_port} {
    set nets {}
    set queue [list [get_nets [[[[ord::get_db_block] findBTerm $clock_port] getNet] getName]]]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "" || $net eq "NULL"} {
            continue
        }
        lappend nets $net
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            if {[catch {get_cells -of_objects $load} cell]} {
                continue
            }
            if {[string match sg13g2_buf_* [get_property $cell ref_name]]} {
                lappend queue [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
            }
        }
    }
    return $nets
}

proc net_driver_arrival {net} {
    # A net driven by a port counts as driverless here.
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq "" || [catch {get_cells -of_objects $driver}]} {
        return [list "" 0.0]
    }
    return [list $driver [get_property $driver arrival_max_rise]]
}

proc inst_xy {cell} {
    set box [[sta::sta_to_db_inst $cell] getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# The clock pin, slow-corner arrival and place of each register of the
# kit's cells on a clock.
proc register_clock_pins {clock_port} {
    set registers {}
    foreach pin [all_registers -clock $clock_port -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[string match sg13g2_* [get_property $cell ref_name]]} {
            lassign [inst_xy $cell] x y
            lappend registers [list $pin [get_property $pin arrival_max_rise] $x $y]
        }
    }
    return $registers
}

# The sinks below a clock buffer: the input pins of every cell that is not
# a buffer, through the buffers of the branch.
proc branch_sinks {inst} {
    set sinks {}
    set queue [list $inst]
    while {[llength $queue] > 0} {
        set buffer [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$buffer getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            foreach load [[$iterm getNet] getITerms] {
                if {![$load isInputSignal]} {
                    continue
                }
                if {[string match sg13g2_buf_* [[[$load getInst] getMaster] getName]]} {
                    lappend queue [$load getInst]
                } else {
                    lappend sinks $load
                }
            }
        }
    }
    return $sinks
}

# A buffer left driving nothing goes, and so on up the tree.
proc drop_unloaded_buffers {net} {
    while {[llength [lsearch -all -inline -not -exact [lmap t [$net getITerms] {$t isInputSignal}] 0]] == 0} {
        set driver NULL
        foreach t [$net getITerms] {
            if {[$t isOutputSignal]} {
                set driver [$t getInst]
            }
        }
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            break
        }
        set next NULL
        foreach t [$driver getITerms] {
            if {[$t isInputSignal]} {
                set next [$t getNet]
            }
            $t disconnect
        }
        puts "retime: [$driver getName] removed, since it drove nothing"
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        if {$next eq "NULL"} {
            break
        }
        set net $next
    }
}

proc retime_south_branches {clock_port strip_top} {
    set tree [clock_tree_nets $clock_port]
    set tree_names {}
    foreach net $tree {
        lappend tree_names [get_full_name $net]
    }
    set arrivals {}
    array unset leaf_late
    foreach register [register_clock_pins $clock_port] {
        lassign $register pin arrival x y
        lappend arrivals $arrival
        set net [get_nets -of_objects $pin]
        if {$y < $strip_top && [lsearch -exact $tree_names [get_full_name $net]] >= 0} {
            set name [get_full_name $net]
            if {![info exists leaf_late($name)] || $arrival > $leaf_late($name)} {
                set leaf_late($name) $arrival
            }
        }
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
    puts [format "retime: %d registers on %s, mean clock arrival %.3f ns at the slow corner" \
        [llength $arrivals] $clock_port $mean]
    set moved 0
    set moved_heads {}
    foreach name [lsort [array names leaf_late]] {
        set late [expr {$leaf_late($name) - $mean}]
        if {$late < 0.25} {
            continue
        }
        # The branch's head is the highest of the repeaters that the tree
        # builder put on the long wire to the leaf.
        set head [get_cells -of_objects [lindex [net_driver_arrival [get_nets $name]] 0]]
        while {1} {
            set input_net [get_nets -of_objects [get_pins -of_objects $head -filter "direction == input"]]
            lassign [net_driver_arrival $input_net] driver head_arrival
            if {$driver eq "" || ![regexp {^(wire|max_length)[0-9]+$} [get_full_name [get_cells -of_objects $driver]]]} {
                break
            }
            set head [get_cells -of_objects $driver]
        }
        if {[lsearch -exact $moved_heads [get_full_name $head]] >= 0} {
            continue
        }
        set input_net [get_nets -of_objects [get_pins -of_objects $head -filter "direction == input"]]
        lassign [net_driver_arrival $input_net] driver head_arrival
        lassign [inst_xy $head] head_x head_y
        lassign [inst_xy [get_cells -of_objects $driver]] parent_x parent_y
        set parent_distance [expr {abs($parent_x - $head_x) + abs($parent_y - $head_y)}]
        set target [expr {$head_arrival - $late + 0.05}]
        set best ""
        set best_cost [expr {abs($head_arrival - $target)}]
        foreach net $tree {
            lassign [net_driver_arrival $net] driver arrival
            if {$driver eq "" || $arrival >= $head_arrival ||
                [llength [get_pins -of_objects $net -filter "direction == input"]] >= 8} {
                continue
            }
            lassign [inst_xy [get_cells -of_objects $driver]] x y
            set added [expr {abs($x - $head_x) + abs($y - $head_y) - $parent_distance}]
            if {$added > 500.0} {
                continue
            }
            set cost [expr {abs($arrival - $target) + 0.3e-3 * max(0.0, $added)}]
            if {$cost < $best_cost} {
                set best $net
                set best_cost $cost
            }
        }
        if {$best eq ""} {
            puts [format "retime: leaf %s %.3f ns late, no earlier node near its head %s" $name $late [get_full_name $head]]
            continue
        }
        set head_input [get_pins -of_objects $head -filter "direction == input"]
        set old_net [sta::sta_to_db_net [get_nets -of_objects $head_input]]
        # Only the south strip's sinks are late. A sink of the branch above
        # the strip keeps its arrival: it moves to the net that fed the head.
        # In run R8 the register of drain_idle, beside the band on the east
        # edge, hung on a moved branch and came 0.82 ns ahead of the mean
        # register (port skew limit 0.5 ns).
        set kept 0
        foreach sink [branch_sinks [sta::sta_to_db_inst $head]] {
            set box [[$sink getInst] getBBox]
            if {[microns [expr {([$box yMin] + [$box yMax]) / 2}]] >= $strip_top} {
                set left [$sink getNet]
                $sink disconnect
                $sink connect $old_net
                drop_unloaded_buffers $left
                puts "retime: [[$sink getInst] getName]/[[$sink getMTerm] getName] above the strip stays on [$old_net getName]"
                incr kept
            }
        }
        set iterm [sta::sta_to_db_pin $head_input]
        $iterm disconnect
        $iterm connect [sta::sta_to_db_net $best]
        if {$kept == 0} {
            drop_unloaded_buffers $old_net
        }
        incr moved
        lappend moved_heads [get_full_name $head]
        puts [format "retime: leaf %s %.3f ns late, its head %s moved from %.3f to %s at %.3f ns" $name $late \
            [get_full_name $head] $head_arrival [get_full_name $best] [lindex [net_driver_arrival $best] 1]]
    }
    return $moved
}

proc report_south_leaves {clock_port strip_top stage} {
    set late {}
    set arrivals {}
    foreach register [register_clock_pins $clock_port] {
        lassign $register pin arrival x y
        lappend arrivals $arrival
        if {$y < $strip_top} {
            lappend late $arrival
        }
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
    set late [lsort -real $late]
    puts [format "%s: %s registers mean %.3f ns; south strip %.3f to %.3f ns at the slow corner" $stage $clock_port $mean \
        [lindex $late 0] [lindex $late end]]
}

