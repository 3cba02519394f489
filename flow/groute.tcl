source flow/lib.tcl
set level $::env(LEVEL)
read_level_kit $level
read_db build/$level/6_cts.odb
set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
set_kit_rc

proc report_corners {stage} {
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        puts [format "%s: %s setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f ns" $stage $corner \
            [expr {1e9 * [sta::worst_slack_scene $scene max]}] \
            [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}] \
            [expr {1e9 * [sta::worst_slack_scene $scene min]}] \
            [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene min]}]]
    }
}

# SETTINGS
# Only trunk nets are held to the clock layers. Leaf nets route as signals.
set block [ord::get_db_block]
set signal_layers [[odb::dbStringProperty_find $block flow_signal_layers] getValue]
set clock_layers [[odb::dbStringProperty_find $block flow_clock_layers] getValue]
set_routing_layers -signal $signal_layers -clock $clock_layers
apply_padding
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    if {$grid eq "NULL"} {
        error "route: $layer has no tracks"
    }
}

# BLOCK ANTENNAS
# The lane's abstract carries no antenna areas, so a long top net into a lane
# input, or from a lane output to a gate of the top, can break the antenna
# rule in the GDS while check_antennas passes. Each such lane input and each
# gate that a lane drives gets a diode beside it.
if {[llength [insts_of_master pcg_lane]] > 0} {
    set diode [[ord::get_db] findMaster sg13g2_antennanp]
    set diodes 0
    foreach lane [insts_of_master pcg_lane] {
        foreach iterm [$lane getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            set targets {}
            if {[$iterm isInputSignal]} {
                lappend targets $iterm
            } elseif {[$iterm isOutputSignal]} {
                foreach load [$net getITerms] {
                    if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
                        lappend targets $load
                    }
                }
            }
            foreach target $targets {
                set inst [odb::dbInst_create $block $diode lane_antenna_$diodes]
                [$inst findITerm A] connect $net
                lassign [$target getAvgXY] found x y
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
                incr diodes
            }
        }
    }
    detailed_placement -max_displacement {500 800}
    global_connect
    puts "route: $diodes diodes beside the lanes' pins and the gates they drive"
}

# GLOBAL ROUTE
# Metal1 holds the pins and rails and Metal2 their access, so both keep most
# of their tracks free of global routes. Detailed routing then takes under
# half the time of a flat adjustment. The lane's logic is tall and narrow,
# and its vertical tracks need more than half of Metal2, above all under its
# 125 north pins, which share 105 um of its edge. At the top the 142 drain
# pins leave one corner westward, so Metal3 keeps more of its tracks there.
set adjustments [dict get {
    pcg_lane {Metal1 0.8 Metal2 0.4 Metal3 0.5 Metal4 0.15 Metal5 0.15}
    nufenen_pcg {Metal1 0.8 Metal2 0.4 Metal3 0.3 Metal4 0.15 Metal5 0.15}
} $level]
dict for {layer adjustment} $adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# An overflow stops the run here, with the congestion report for the cause,
# unless ALLOW_CONGESTION is set for a first pass that is meant to reach GDS
# and sign-off with its faults.
set start [clock seconds]
set congestion_args {}
if {[info exists ::env(ALLOW_CONGESTION)] && $::env(ALLOW_CONGESTION) eq "1"} {
    set congestion_args -allow_congestion
}
global_route -congestion_iterations 30 -congestion_report_file build/$level/7_congestion.rpt -verbose \
    {*}$congestion_args
puts "route: global route took [expr {[clock seconds] - $start}] s"
estimate_parasitics -global_routing
report_corners "route: global route"

# TIMING REPAIR
# Slack reads worse on the global routes than on the placement estimates of
# the tree stage, so setup and hold are repaired again here, and the nets of
# moved or new cells are routed again.
global_route -start_incremental
repair_timing -setup -setup_margin 0.05
remove_chained_rebuffers route -global_routing
repair_timing -hold -hold_margin 0.04
detailed_placement -max_displacement {500 800}
global_route -end_incremental -congestion_report_file build/$level/7_congestion_repair.rpt {*}$congestion_args
estimate_parasitics -global_routing
report_corners "route: after timing repair"

# ANTENNAS
# A first pass over a congested route skips the repair, whose incremental
# routing of a congested level takes tens of minutes a round.
set stage_start [clock seconds]
if {$congestion_args eq {}} {
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
}
check_placement
check_antennas -report_file build/$level/7_antenna_global.rpt
puts "route: antenna repair took [expr {[clock seconds] - $stage_start}] s"

# REPORTS
estimate_parasitics -global_routing
report_corners "route: after antenna repair"
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout capacitance slew} -digits 3 \
    > build/$level/7_groute_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 > build/$level/7_groute_hold.rpt

write_db build/$level/7_groute.odb

