source flow/lib.tcl
set level $::env(LEVEL)
read_level_kit $level
read_db build/$level/4_pdn.odb
read_sdc constraints/${level}_func.sdc
set_kit_rc
source flow/scan_stitch.tcl

# SETTINGS
# The layer ranges go into the database too, where the placement check reads
# them.
set top_layer [dict get {pcg_lane Metal5 nufenen_pcg TopMetal1} $level]
set signal_layers Metal1-$top_layer
set clock_layers [join $rules_clock_layers -]
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
odb::dbStringProperty_create $block flow_signal_layers $signal_layers
odb::dbStringProperty_create $block flow_clock_layers $clock_layers
apply_padding

# BANK TIES
# Each constant pin of a bank gets its tie cell beside the pin for global
# placement, since the placer otherwise leaves many of them hundreds of
# microns away, and those stubs then crowd the vertical tracks.
set anchored {}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
        continue
    }
    set output NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set output $iterm
        }
    }
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
    }
    set net [$output getNet]
    set loads [lsearch -all -inline -not [$net getITerms] $output]
    if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isBlock]} {
        continue
    }
    set macro_box [[[lindex $loads 0] getInst] getBBox]
    set pin_box [[lindex $loads 0] getBBox]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set width [[$inst getMaster] getWidth]
    if {[$pin_box xMax] >= [$macro_box xMax]} {
        set x [expr {[$macro_box xMax] + [dbu 4.0]}]
    } else {
        set x [expr {[$macro_box xMin] - [dbu 4.0] - $width}]
    }
    set x [expr {($x / $site_width) * $site_width}]
    set row [dbu $rules_row_height]
    set core_y [[$block getCoreArea] yMin]
    set y [expr {$core_y + (($y - $core_y) / $row) * $row}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend anchored $inst
}
puts "place: [llength $anchored] bank tie cells set beside their pins"

# MACRO DIODES
# check_antennas judges a macro's nets by the macro's LEF or abstract. In run
# R10 two nets into inputs of a lane's memory passed it and broke the rule
# on the GDS, read with the memory's own metal and gates (ratios 246.1 and
# 225.3 against 200, make antenna-gds), and the lane's abstract carries its
# inputs' gate area but not its own wires. So each input of a macro, memory
# or lane, gets a diode 4 um outside the macro's edge nearest the pin, held
# there for global placement like the bank ties, so that placement and every
# repair make room for it. Inserted in the route stage instead, 1,216 of
# them left the lane 0.27 ns short of setup after the ECO stage, on a path
# whose cells line the west banks' pin edge (trial T22). Each diode keeps
# the name of its pin, and the route stage joins it to that pin's net again
# should a repair have buffered the net between them.
# A clock pin gets its diode in the route stage, after the tree is built:
# the tree builder stopped with a segmentation fault in its latency
# balancing on the diodes beside the lanes' core_clk pins (trial T23).
set clock_pins {}
foreach cell [get_cells -filter "ref_name =~ RM_IHPSG13_* || ref_name == pcg_lane" *] {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin is_clock]} {
            dict set clock_pins [sta::sta_to_db_pin $pin] 1
        }
    }
}
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diodes {}
foreach item [macro_signal_pins] {
    lassign $item kind iterm net
    if {![$iterm isInputSignal] || [dict exists $clock_pins $iterm]} {
        continue
    }
    set inst [odb::dbInst_create $block $diode ${kind}_antenna_[dict size $diodes]]
    [$inst findITerm A] connect $net
    odb::dbStringProperty_create $inst flow_antenna_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    lassign [beside_pin $iterm $diode] x y
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend anchored $inst
    dict set diodes [$inst getName] $kind
}
foreach kind {sram lane} {
    set number [llength [lsearch -all [dict values $diodes] $kind]]
    if {$number > 0} {
        puts "place: $number diodes set beside the ${kind}s' inputs, [dict size $clock_pins] clock pins left to the route stage"
    }
}

# GLOBAL PLACEMENT
# Routability mode stays off at the top, where the lanes' obstructions leave
# two thirds of the routing tiles without capacity and the placer then loops
# on congestion that no cell can relieve.
set start [clock seconds]
# In the lane the logic stands between the two columns of banks and its
# pins sit on the north and south edges. A target density of 0.6 spreads it
# over the whole region, where the default packs the north end and crowds
# the vertical tracks there. The top's logic covers a twentieth of its rows.
# Packed at the default 0.7, the stages of its key adder lay 200 um apart
# out of chain order (-3.7 ns), and at 0.3 they keep their order (-0.06 ns).
if {$level eq "pcg_lane"} {
    global_placement -timing_driven -routability_driven -density 0.6
} else {
    global_placement -timing_driven -density 0.3
}
foreach inst $anchored {
    $inst setPlacementStatus PLACED
}
# PINNED REGISTERS
# Some port registers stand far from their pins: the drain's idle flag drives
# its pin on the east edge beside the band (flow/floorplan_nufenen_pcg.tcl),
# and the self-test's done and fail flags and its start sample face pins on
# the south edge below the lanes, while their other pins lie in the band,
# where the placer leaves them. Their port paths then missed the 3.75 ns
# budgets (the idle flag in run T4, bist_done by 0.32 ns at the route stage
# of run T8). After global placement each register and the buffers between
# it and its pin are set beside the pin, and detailed placement later finds
# them sites there, together with any buffer or inverter on the way. Their
# other paths have a whole cycle for the way.
proc port_chain {bterm} {
    set name [$bterm getName]
    set chain {}
    set net [$bterm getNet]
    set output [expr {[$bterm getIoType] eq "OUTPUT"}]
    while {$net ne "NULL"} {
        set next {}
        foreach iterm [$net getITerms] {
            if {$output ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
                lappend next [$iterm getInst]
            }
        }
        if {[llength $next] != 1} {
            error "place: the pin $name reaches [llength $next] cells, not one register"
        }
        set inst [lindex $next 0]
        lappend chain $inst
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_sdf* $master]} {
            return $chain
        }
        if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
            error "place: the pin $name meets $master, not a register"
        }
        set net NULL
        foreach iterm [$inst getITerms] {
            if {$output ? [$iterm isInputSignal] : [$iterm isOutputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    error "place: the pin $name reaches no register"
}

# A register with an enable feeds its own output back to its input through a
# gate or two, which go with it. Otherwise the loop runs to the band and
# back: bist_done's took 6.9 ns of the 7.5 ns cycle and met setup by 0.025 ns
# only (run T11).
proc cell_loads {net} {
    set cells {}
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend cells [$iterm getInst]
            }
        }
    }
    return $cells
}

proc cell_driver {net} {
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                return [$iterm getInst]
            }
        }
    }
    return NULL
}

proc logic_cell {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && ![string match sg13g2_sdf* [$master getName]]}]
}

proc feedback_cells {register} {
    set after {}
    foreach first [cell_loads [[$register findITerm Q] getNet]] {
        if {![logic_cell $first]} {
            continue
        }
        lappend after $first
        foreach iterm [$first getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend after {*}[lmap inst [cell_loads [$iterm getNet]] {expr {[logic_cell $inst] ? $inst : [continue]}}]
            }
        }
    }
    set before {}
    set last [cell_driver [[$register findITerm D] getNet]]
    if {$last ne "NULL" && [logic_cell $last]} {
        lappend before $last
        foreach iterm [$last getITerms] {
            if {[$iterm isInputSignal]} {
                set driver [cell_driver [$iterm getNet]]
                if {$driver ne "NULL" && [logic_cell $driver]} {
                    lappend before $driver
                }
            }
        }
    }
    return [lsort -unique [lmap inst $after {expr {$inst in $before ? $inst : [continue]}}]]
}

# The gate that drives a register's D pin is set beside the register, and
# the buffers that the timing-driven placement strung on the gate's nets,
# each with one load, are taken out, so that the repair below buffers those
# nets again from where their cells now stand.
proc gate_beside {register} {
    set strung {}
    set net [[$register findITerm D] getNet]
    set gate [cell_driver $net]
    while {$gate ne "NULL" && [string match sg13g2_buf_* [[$gate getMaster] getName]] \
        && [llength [cell_loads $net]] == 1} {
        lappend strung [$gate getName]
        set net [[$gate findITerm A] getNet]
        set gate [cell_driver $net]
    }
    if {$gate eq "NULL" || ![logic_cell $gate]} {
        error "place: no gate drives [$register getName]"
    }
    foreach iterm [$gate getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        set driver [cell_driver $net]
        while {$driver ne "NULL" && [string match sg13g2_buf_* [[$driver getMaster] getName]] \
            && [llength [cell_loads $net]] == 1} {
            lappend strung [$driver getName]
            set net [[$driver findITerm A] getNet]
            set driver [cell_driver $net]
        }
    }
    lassign [$register getLocation] x y
    lassign [$gate getLocation] old_x old_y
    $gate setLocation $x $y
    if {[llength $strung] > 0} {
        remove_buffers {*}$strung
    }
    puts [format "place: %s set beside %s, %.0f um from where the placer left it, %d buffers on its nets taken out" \
        [$gate getName] [$register getName] [microns [expr {abs($x - $old_x) + abs($y - $old_y)}]] [llength $strung]]
}

proc unbuffered_driver {net} {
    set driver [cell_driver $net]
    while {$driver ne "NULL" && [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        set driver [cell_driver [[$driver findITerm A] getNet]]
    }
    return $driver
}

# The fanout-free cone of a set of registers' D pins: every gate in their
# fan-in whose loads all lie in the cone or on those pins.
proc exclusive_cone {registers} {
    set cone {}
    set nets [lmap register $registers {[$register findITerm D] getNet}]
    while {[llength $nets] > 0} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        set driver [cell_driver $net]
        if {$driver eq "NULL" || ![logic_cell $driver] || $driver in $cone} {
            continue
        }
        lappend cone $driver
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
    }
    set changed 1
    while {$changed} {
        set changed 0
        foreach inst $cone {
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal]} {
                    continue
                }
                foreach load [cell_loads [$iterm getNet]] {
                    if {$load ni $cone && $load ni $registers} {
                        set cone [lsearch -all -inline -not -exact $cone $inst]
                        set changed 1
                        break
                    }
                }
            }
        }
    }
    return $cone
}

if {$level eq "nufenen_pcg"} {
    set core [$block getCoreArea]
    set die [$block getDieArea]
    set row [dbu $rules_row_height]
    foreach name {drain_idle bist_done bist_fail bist_start} {
        set bterm [$block findBTerm $name]
        set chain [port_chain $bterm]
        set pin_box [[lindex [$bterm getBPins] 0] getBBox]
        if {[$pin_box yMin] == [$die yMin]} {
            set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
            set y [$core yMin]
        } else {
            set x [expr {[$core xMax] - [dbu 30.0]}]
            set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        }
        set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
        set y [expr {[$core yMin] + (($y - [$core yMin]) / $row) * $row}]
        lassign [[lindex $chain end] getLocation] old_x old_y
        foreach inst [concat $chain [feedback_cells [lindex $chain end]]] {
            $inst setLocation $x $y
        }
        puts [format "place: %s and %d cells set beside the pin %s, %.0f um from where the placer left it" \
            [[lindex $chain end] getName] [expr {[llength $chain] - 1 + [llength [feedback_cells [lindex $chain end]]]}] $name \
            [microns [expr {abs($x - $old_x) + abs($y - $old_y)}]]]
    }

    # The drain's sample of the lanes' ready flags goes to the south row
    # below the middle of the lanes' drain_ready pins. The placer left it in
    # the band above the west lane, 2.5 mm past the gate that combines the
    # four flags, and flat timing missed setup there by 0.009 ns (run T10).
    set samples [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] {u_drain.lanes_open*}]
    if {[llength $samples] != 1} {
        error "place: [llength $samples] registers match u_drain.lanes_open, not one"
    }
    set sample [$block findInst [lindex $samples 0]]
    set ready_x {}
    foreach lane [insts_of_master pcg_lane] {
        set box [[$lane findITerm drain_ready] getBBox]
        lappend ready_x [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    set x [expr {[tcl::mathop::+ {*}$ready_x] / [llength $ready_x]}]
    set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
    lassign [$sample getLocation] old_x old_y
    $sample setLocation $x [$core yMin]
    puts [format "place: %s set below the lanes' ready pins, %.0f um from where the placer left it" \
        [$sample getName] [microns [expr {abs($x - $old_x) + abs([$core yMin] - $old_y)}]]]

    # The gate that combines the four flags goes with it, and so does the
    # gate that joins the sample with the self-test's run flag for the
    # drain_ready register, beside that register. Both had been placed
    # near the sample's first place in the band. Left there, the first took
    # the gate's output from the south strip up over the west lane to the
    # band and back (17 buffers, 4.4 ns; flat setup missed by 0.115 ns in run
    # R1), and the second ran the sample's path 2.9 mm up to the band and
    # 3.8 mm back to the register (-0.060 ns after detailed route in a trial
    # of the first fix alone).
    gate_beside $sample
    gate_beside [lindex [port_chain [$block findBTerm drain_ready]] end]

    # SELF-TEST FLAGS
    # The flags' pins stand at the foot of a channel between two lanes
    # (flow/floorplan_nufenen_pcg.tcl). Of the gates that feed only the flags'
    # registers, those that drive a D pin or read a flag go beside the
    # register, and the rest to the band at the channel's mouth. Each path
    # from the controller then reaches the mouth along the band and crosses
    # the lane row once, straight down.
    set flags [lmap name {bist_done bist_fail} {lindex [port_chain [$block findBTerm $name]] end}]
    set pin_box [[lindex [[$block findBTerm bist_done] getBPins] 0] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set mouth_x {}
    foreach west [insts_of_master pcg_lane] {
        foreach east [insts_of_master pcg_lane] {
            set west_edge [[$west getBBox] xMax]
            set east_edge [[$east getBBox] xMin]
            if {$west_edge <= $pin_x && $pin_x <= $east_edge && ($mouth_x eq "" || $east_edge - $west_edge < $gap)} {
                set gap [expr {$east_edge - $west_edge}]
                set mouth_x [expr {($west_edge + $east_edge) / 2}]
                set lane_top [[$west getBBox] yMax]
            }
        }
    }
    if {$mouth_x eq ""} {
        error "place: the pin bist_done stands below no channel between lanes"
    }
    set mouth_x [expr {[$core xMin] + (($mouth_x - [$core xMin]) / $site_width) * $site_width}]
    set mouth_y [expr {[$core yMin] + (($lane_top - [$core yMin] + $row - 1) / $row) * $row}]
    set moved 0
    set strung {}
    foreach inst [exclusive_cone $flags] {
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            lappend strung [$inst getName]
            continue
        }
        set register {}
        foreach iterm [$inst getITerms] {
            set source [unbuffered_driver [$iterm getNet]]
            if {$source in $flags} {
                set register $source
            } elseif {[$iterm isOutputSignal]} {
                foreach flag $flags {
                    if {[unbuffered_driver [[$flag findITerm D] getNet]] eq $inst} {
                        set register $flag
                    }
                }
            }
        }
        if {$register ne ""} {
            $inst setLocation {*}[$register getLocation]
        } else {
            $inst setLocation $mouth_x $mouth_y
            incr moved
        }
    }

    # The placer's buffers on the outputs of the flags and the start sample
    # stand where it had left those registers, in the band, and are taken
    # out with the cone's own. In run T17d one of them took bist_fail's Q up
    # to the band and back down to its feedback gate (3.7 mm, +0.532 ns at
    # the route stage).
    foreach name {bist_done bist_fail bist_start} {
        set chain [port_chain [$block findBTerm $name]]
        set nets [list [[[lindex $chain end] findITerm Q] getNet]]
        while {[llength $nets] > 0} {
            set net [lindex $nets end]
            set nets [lrange $nets 0 end-1]
            foreach load [cell_loads $net] {
                if {[string match sg13g2_buf_* [[$load getMaster] getName]] && $load ni $chain} {
                    lappend strung [$load getName]
                    lappend nets [[$load findITerm X] getNet]
                }
            }
        }
    }
    if {[llength $strung] > 0} {
        remove_buffers {*}$strung
    }
    puts [format "place: %d gates of the self-test flags set at the channel mouth (%.1f, %.1f), %d buffers taken out" \
        $moved [microns $mouth_x] [microns $mouth_y] [llength $strung]]
}

stitch_scan_chains
puts "place: global placement and stitch took [expr {[clock seconds] - $start}] s"

# REPAIR
# Each pair's datapath spreads along its banks' 700 um of pins, so long wires
# are buffered by length as well as for slew and load.
# Every port gets a buffer of its own. The scan controls are held by case
# analysis in every mode, and both the port buffering and the repair pass
# over a constant net, so the case is lifted while they run.
estimate_parasitics -placement
set scan_controls [get_ports -quiet {scan_en scan_mode}]
unset_case_analysis $scan_controls
buffer_ports
# The lanes' views limit their pins to 0.30 ns, and routed wires read slower
# than these estimates (trial T20: two lane pins at 0.306 and 0.363 ns), so
# the top repairs slews with a fifth of margin.
if {$level eq "nufenen_pcg"} {
    repair_design -max_wire_length 250 -slew_margin 20
} else {
    repair_design -max_wire_length 250
}
set_case_analysis 0 $scan_controls
puts "place: repair took [expr {[clock seconds] - $start}] s"

# TIMING REPAIR
# Sizing and buffering on the placed wires. The margin keeps a little slack
# for the tree and the routed parasitics.
repair_timing -setup -setup_margin 0.05

remove_chained_rebuffers place -placement
puts "place: timing repair took [expr {[clock seconds] - $start}] s"

# DETAILED PLACEMENT
# Repair puts buffers of the nets that cross a lane on top of the lane, and
# the nearest free row can then lie 700 um away.
detailed_placement -max_displacement {500 800}
check_placement -verbose
global_connect
puts "place: detailed placement done at [expr {[clock seconds] - $start}] s"

# REPORTS
estimate_parasitics -placement
puts [format "place: %.0f um2 of cells on %.0f um2 of free rows, %.1f%%" \
    [cell_area] [placeable_area] [expr {100.0 * [cell_area] / [placeable_area]}]]
report_tns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout capacitance slew} -digits 3 \
    > build/$level/5_place_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 > build/$level/5_place_hold.rpt

write_db build/$level/5_place.odb
