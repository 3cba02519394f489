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

# PAIR ANCHORS
# Each pair's datapath must stay in the strip that its two banks face, since
# no vertical wire crosses a bank and the placer sees only distance. The
# pair's registers and clock gates are therefore set in the strip's rows
# first, each beside the data pins of its bit, and held there through global
# placement, so that the pair's logic follows them into the strip.
proc in_pair {name prefixes} {
    foreach prefix $prefixes {
        if {[string first $prefix $name] == 0} {
            return 1
        }
    }
    return 0
}

proc pin_x {inst name} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} {
        error "place: [$inst getName] has no pin $name"
    }
    set box [$iterm getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}

set anchored {}
if {$level eq "pcg_lane"} {
    set rows [$block getRows]
    set site_width [[[lindex $rows 0] getSite] getWidth]
    set padding [expr {$rules_padding_sites * $site_width}]
    set banks [insts_of_master RM_IHPSG13_2P_256x32_c2_bm_bist]
    foreach pair {0 1} {
        set prefixes [list "u_accumulate.g_pair\\\[$pair\\\]." "u_bist.g_pair\\\[$pair\\\]."]
        set pair_banks {}
        foreach bank $banks {
            if {[in_pair [$bank getName] $prefixes]} {
                lappend pair_banks $bank
            }
        }
        if {[llength $pair_banks] != 2} {
            error "place: pair $pair has [llength $pair_banks] banks"
        }
        lassign [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $pair_banks] lower upper
        set y_low [[$lower getBBox] yMax]
        set y_high [[$upper getBBox] yMin]
        set center [pin_x $lower {A_ADDR[0]}]

        set strip_rows {}
        foreach row $rows {
            set box [$row getBBox]
            if {[$box yMin] >= $y_low && [$box yMax] <= $y_high} {
                lappend strip_rows $row
            }
        }

        # Wanted x of each register, from the bit in its name
        set wanted {}
        foreach inst [$block getInsts] {
            set master [[$inst getMaster] getName]
            if {![in_pair [$inst getName] $prefixes] || ![regexp {^sg13g2_(s?dfrbpq|slgcp)_} $master]} {
                continue
            }
            # The index stage's op registers take the name of the pair's
            # input, but they feed both pairs.
            if {[regexp {u_pair\.op_} [$inst getName]]} {
                continue
            }
            set x $center
            if {[regexp {(capture_data|last_data|before_data|capture_weight|mismatch)\\\[(\d+)\\\]} [$inst getName] -> field bit]} {
                set x [pin_x $lower "A_DOUT\[$bit\]"]
            }
            lappend wanted [list $inst $x]
        }

        # Nearest free sites, searched outward along every strip row
        array unset used
        foreach row $strip_rows {
            set used($row) {}
        }
        foreach entry [lsort -integer -index 1 $wanted] {
            lassign $entry inst x
            set width [expr {[[$inst getMaster] getWidth] + 2 * $padding}]
            set best {}
            set best_distance 1e18
            foreach row $strip_rows {
                set box [$row getBBox]
                set origin [$box xMin]
                set start [expr {$origin + (($x - $width / 2 - $origin) / $site_width) * $site_width}]
                for {set step 0} {$step < 400} {incr step} {
                    set found 0
                    foreach sign {1 -1} {
                        set left [expr {$start + $sign * $step * $site_width}]
                        set right [expr {$left + $width}]
                        if {$left < [$box xMin] || $right > [$box xMax]} {
                            continue
                        }
                        set free 1
                        foreach span $used($row) {
                            if {$left < [lindex $span 1] && $right > [lindex $span 0]} {
                                set free 0
                                break
                            }
                        }
                        if {$free} {
                            set distance [expr {abs($left + $width / 2 - $x)}]
                            if {$distance < $best_distance} {
                                set best [list $row $left $right]
                                set best_distance $distance
                            }
                            set found 1
                        }
                    }
                    if {$found} {
                        break
                    }
                }
            }
            if {$best eq {}} {
                error "place: no room in the strip of pair $pair for [$inst getName]"
            }
            lassign $best row left right
            lappend used($row) [list $left $right]
            $inst setOrient [$row getOrient]
            $inst setLocation [expr {$left + $padding}] [[$row getBBox] yMin]
            $inst setPlacementStatus FIRM
            lappend anchored $inst
        }
        puts [format "place: pair %d has %d registers and gates anchored in %d rows from %.2f um" \
            $pair [llength $wanted] [llength $strip_rows] [microns $y_low]]
    }
}

# GLOBAL PLACEMENT
# Routability mode stays off at the top, where the lanes' obstructions leave
# two thirds of the routing tiles without capacity and the placer then loops
# on congestion that no cell can relieve.
set start [clock seconds]
if {$level eq "pcg_lane"} {
    global_placement -timing_driven -routability_driven
} else {
    global_placement -timing_driven
}
foreach inst $anchored {
    $inst setPlacementStatus PLACED
}
stitch_scan_chains
puts "place: global placement and stitch took [expr {[clock seconds] - $start}] s"

# REPAIR
# Each pair's datapath spreads along its banks' 700 um of pins, so long wires
# are buffered by length as well as for slew and load.
estimate_parasitics -placement
repair_design -max_wire_length 250
puts "place: repair took [expr {[clock seconds] - $start}] s"

# TIMING REPAIR
# Sizing and buffering on the placed wires. The margin keeps a little slack
# for the tree and the routed parasitics.
repair_timing -setup -setup_margin 0.05

# The repair strings dozens of rebuffer cells in series on some nets and
# then leaves its worst path there. Every rebuffer that drives only another
# one is taken out, and a second pass sizes without buffering. The list is
# never empty here, since remove_buffers with no name strips every buffer.
set chained {}
foreach inst [get_cells rebuffer*] {
    set driven [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
    set loads [get_pins -of_objects $driven -filter "direction == input"]
    if {[llength $loads] == 1 && [string match rebuffer* [get_name [get_cells -of_objects $loads]]]} {
        lappend chained [get_name $inst]
    }
}
puts "place: [llength $chained] chained rebuffers removed"
if {[llength $chained] > 0} {
    remove_buffers {*}$chained
    estimate_parasitics -placement
    repair_design -max_wire_length 250
    repair_timing -setup -setup_margin 0.05 -skip_buffering
}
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
