# Defines stitch_scan_chains, which takes no arguments, reads LEVEL from the environment and runs after global placement.

# The clock port behind a clock pin, traced back through clock gates and buffers.
proc scan_clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set input [[$driver getInst] findITerm CLK]
        if {$input eq "NULL"} {
            set input [[$driver getInst] findITerm A]
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    error "stitch_scan_chains: no clock port reaches [[$iterm getInst] getName]"
}

proc scan_center {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_distance {from to} {
    return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# The net on a pin, made when the pin has none.
proc scan_pin_net {pin name} {
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $pin connect $net
    }
    return $net
}

# Orders the segments of one chain from its input pin to its output pin. The
# nearest segment comes next, and then every segment moves to the gap where it
# adds the least wire, for as long as that saves any, which takes out the long
# jumps that the nearest-first walk leaves at its end.
proc scan_order {start finish segments} {
    set count [llength $segments]
    set head_x {}
    set head_y {}
    set tail_x {}
    set tail_y {}
    foreach segment $segments {
        lassign [scan_center [[lindex $segment 0] getBBox]] x y
        lappend head_x $x
        lappend head_y $y
        lassign [scan_center [[lindex $segment end] getBBox]] x y
        lappend tail_x $x
        lappend tail_y $y
    }

    # NEAREST FIRST
    set left {}
    for {set index 0} {$index < $count} {incr index} {
        lappend left $index
    }
    set order {}
    lassign $start x y
    while {[llength $left] > 0} {
        set best 0
        set best_distance -1
        set position 0
        foreach index $left {
            set distance [expr {abs([lindex $head_x $index] - $x) + abs([lindex $head_y $index] - $y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $position
                set best_distance $distance
            }
            incr position
        }
        set index [lindex $left $best]
        set left [lreplace $left $best $best]
        lappend order $index
        set x [lindex $tail_x $index]
        set y [lindex $tail_y $index]
    }

    # MOVES
    lassign $start start_x start_y
    lassign $finish finish_x finish_y
    for {set pass 0} {$pass < 8} {incr pass} {
        set moved 0
        for {set position 0} {$position < $count} {incr position} {
            set index [lindex $order $position]
            set rest [lreplace $order $position $position]
            set hx [lindex $head_x $index]
            set hy [lindex $head_y $index]
            set tx [lindex $tail_x $index]
            set ty [lindex $tail_y $index]
            set best -1
            set best_cost 0
            set ax $start_x
            set ay $start_y
            for {set gap 0} {$gap < $count} {incr gap} {
                if {$gap < $count - 1} {
                    set next [lindex $rest $gap]
                    set bx [lindex $head_x $next]
                    set by [lindex $head_y $next]
                } else {
                    set bx $finish_x
                    set by $finish_y
                }
                set cost [expr {abs($hx - $ax) + abs($hy - $ay) + abs($bx - $tx) + abs($by - $ty) - abs($bx - $ax) - abs($by - $ay)}]
                if {$gap == $position} {
                    set saving $cost
                }
                if {$best < 0 || $cost < $best_cost} {
                    set best $gap
                    set best_cost $cost
                }
                if {$gap < $count - 1} {
                    set ax [lindex $tail_x $next]
                    set ay [lindex $tail_y $next]
                }
            }
            if {$best_cost < $saving} {
                set order [linsert $rest $best $index]
                incr moved
            }
        }
        if {$moved == 0} {
            break
        }
    }

    set ordered {}
    foreach index $order {
        lappend ordered [lindex $segments $index]
    }
    return $ordered
}

proc stitch_scan_chains {} {
    set level $::env(LEVEL)
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]

    # CHAIN CLOCKS
    set chain_clocks [dict get {
        pcg_lane {core_clk core_clk core_clk core_clk}
        nufenen_pcg {core_clk core_clk core_clk mgmt_clk}
    } $level]

    # FLOPS BY CLOCK
    set domain {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"} {
            dict set domain $inst [scan_clock_root [$inst findITerm CLK]]
        }
    }

    # LINKED PAIRS
    # A flop whose output only feeds the data pin of another flop on the same
    # clock is followed by that flop in its chain. The shift path then reuses
    # the wire, and no chain ends on a synchronizer's first stage, whose output
    # must reach its second stage and nothing else.
    set next {}
    set follows {}
    dict for {inst clock} $domain {
        set net [[$inst findITerm Q] getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
            continue
        }
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
            continue
        }
        set load [[lindex $loads 0] getInst]
        if {[dict exists $domain $load] && [dict get $domain $load] eq $clock && $load ne $inst} {
            dict set next $inst $load
            dict set follows $load $inst
        }
    }

    # SEGMENTS
    # Heads go first, so that a closed ring of linked flops is the only case
    # that starts from a flop with a predecessor.
    set used {}
    set segments {}
    foreach pass {heads rings} {
        dict for {inst clock} $domain {
            if {[dict exists $used $inst] || ($pass eq "heads" && [dict exists $follows $inst])} {
                continue
            }
            set segment {}
            while {$inst ne "" && ![dict exists $used $inst]} {
                dict set used $inst 1
                lappend segment $inst
                set inst [expr {[dict exists $next $inst] ? [dict get $next $inst] : ""}]
            }
            dict lappend segments $clock $segment
        }
    }

    # CHAINS
    # The segments of a clock are cut into vertical stripes of equal flop
    # counts, one for each chain on that clock.
    set scan_enable [[$block findBTerm scan_en] getNet]
    set report [open build/$level/5_scan_chains.txt w]
    dict for {clock clock_segments} $segments {
        set chains [lsearch -all -exact $chain_clocks $clock]
        if {[llength $chains] == 0} {
            error "stitch_scan_chains: $level has flops on $clock and no chain for them"
        }
        set placed {}
        set total 0
        foreach segment $clock_segments {
            set head [scan_center [[lindex $segment 0] getBBox]]
            lappend placed [list [lindex $head 0] $segment]
            incr total [llength $segment]
        }
        set stripes {}
        set count 0
        foreach entry [lsort -integer -index 0 $placed] {
            set segment [lindex $entry 1]
            set stripe [expr {min([llength $chains] - 1, [llength $chains] * ($count + [llength $segment] / 2) / $total)}]
            dict lappend stripes $stripe $segment
            incr count [llength $segment]
        }
        if {[dict size $stripes] < [llength $chains]} {
            error "stitch_scan_chains: $total flops on $clock fill only [dict size $stripes] of [llength $chains] chains"
        }

        dict for {stripe stripe_segments} $stripes {
            set chain [lindex $chains $stripe]
            set scan_in [$block findBTerm "scan_in\[$chain\]"]
            set scan_out [$block findBTerm "scan_out\[$chain\]"]

            # A chain that ended on a flop that drives a port would join two
            # ports in one net, so the last segment that does not is moved to the end.
            set here [scan_center [$scan_in getBBox]]
            set ordered [scan_order $here [scan_center [$scan_out getBBox]] $stripe_segments]
            for {set position [expr {[llength $ordered] - 1}]} {$position > 0} {incr position -1} {
                set net [[[lindex $ordered $position end] findITerm Q] getNet]
                if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
                    break
                }
            }
            set ordered [concat [lreplace $ordered $position $position] [list [lindex $ordered $position]]]

            # Linked flops share their functional wire, so only the hops
            # between segments add wire.
            set order {}
            set wire 0
            foreach segment $ordered {
                lappend order {*}$segment
                incr wire [scan_distance $here [scan_center [[lindex $segment 0] getBBox]]]
                set here [scan_center [[lindex $segment end] getBBox]]
            }
            incr wire [scan_distance $here [scan_center [$scan_out getBBox]]]

            # STITCH
            set shift [scan_pin_net $scan_in "scan_in\[$chain\]"]
            foreach inst $order {
                [$inst findITerm SCE] connect $scan_enable
                [$inst findITerm SCD] connect $shift
                set shift [scan_pin_net [$inst findITerm Q] "[$inst getName]_scan"]
            }

            # The RTL ties the chain output low until the chain is stitched.
            set tie_net [$scan_out getNet]
            $scan_out disconnect
            $scan_out connect $shift
            if {$tie_net ne "NULL"} {
                foreach iterm [$tie_net getITerms] {
                    if {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
                        odb::dbInst_destroy [$iterm getInst]
                    }
                }
                if {[llength [$tie_net getITerms]] == 0 && [llength [$tie_net getBTerms]] == 0} {
                    odb::dbNet_destroy $tie_net
                }
            }

            set line [format "scan chain %d on %s: %d flops, %.1f mm of added wire" $chain $clock [llength $order] [expr {$wire / double($micron) / 1000.0}]]
            puts "stitch_scan_chains: $line"
            puts $report $line
            foreach inst $order {
                puts $report "  [$inst getName]"
            }
        }
    }
    close $report

    # SCAN OUTPUT GATES
    # The RTL holds every scan output low, and a stitched chain drives it from
    # a functional flop in every mode. An AND with scan_mode at the pin keeps
    # the outputs low outside shift, so the functional modes time no path to
    # them. Left open, the core reset synchronizer reached scan_out[0] over
    # 2.8 mm and missed flat setup by 0.062 ns in func and bist (run R2).
    set scan_mode [$block findBTerm scan_mode]
    if {$scan_mode eq "NULL"} {
        return
    }
    set mode_net [$scan_mode getNet]
    set gate_master [[ord::get_db] findMaster sg13g2_and2_1]
    set core [$block getCoreArea]
    set site [[lindex [$block getRows] 0] getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]
    set gates 0
    foreach bterm [$block getBTerms] {
        if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> bit]} {
            continue
        }
        # A net that keeps the port's name would join the gate's input to the
        # port again in the written netlist.
        set chain_net [$bterm getNet]
        if {[$chain_net getName] eq [$bterm getName]} {
            $chain_net rename "scan_out_gate_${bit}_in"
        }
        set output_net [odb::dbNet_create $block "scan_out_gate_${bit}_out"]
        set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$bit"]
        $bterm disconnect
        $bterm connect $output_net
        [$gate findITerm A] connect $chain_net
        [$gate findITerm B] connect $mode_net
        [$gate findITerm X] connect $output_net

        lassign [scan_center [$bterm getBBox]] x y
        set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$gate_master getWidth])}]
        set y [expr {min(max($y, [$core yMin]), [$core yMax] - $row_height)}]
        set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
        set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
        incr gates
    }
    puts "stitch_scan_chains: $gates scan outputs gated by scan_mode"
}
