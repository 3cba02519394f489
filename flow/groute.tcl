source flow/lib.tcl
set level $::env(LEVEL)
read_level_kit $level
# The top reads the tree stage's database with its south strip's clock
# branches moved (flow/retime.tcl).
read_db build/$level/[dict get {pcg_lane 6_cts nufenen_pcg 6_retime} $level].odb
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
# Each input of a macro but its clock pins got its diode in the place stage
# (flow/place.tcl). A diode that a repair has left on the driver's side of a
# buffer is joined to its pin's net again here, and a pin without one, a
# clock pin among them, gets one beside it. A driver inside the lane may join
# its pin only through higher metal, so each gate that a lane drives gets a
# diode beside it too.
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set pin_diodes {}
foreach inst [$block getInsts] {
    set property [odb::dbStringProperty_find $inst flow_antenna_pin]
    if {$property ne "NULL"} {
        dict set pin_diodes [$property getValue] $inst
    }
}
set joined 0
set added {}
foreach item [macro_signal_pins {SIGNAL CLOCK}] {
    lassign $item kind iterm net
    set targets {}
    if {[$iterm isInputSignal]} {
        set key "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {[dict exists $pin_diodes $key]} {
            set input [[dict get $pin_diodes $key] findITerm A]
            if {[$input getNet] ne $net} {
                $input disconnect
                $input connect $net
                incr joined
            }
        } else {
            lappend targets $iterm
        }
    } elseif {$kind eq "lane" && [$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
            if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
                lappend targets $load
            }
        }
    }
    foreach target $targets {
        set inst [odb::dbInst_create $block $diode route_antenna_[llength $added]]
        [$inst findITerm A] connect $net
        if {[[[$target getInst] getMaster] isBlock]} {
            lassign [beside_pin $target $diode] x y
        } else {
            lassign [$target getAvgXY] found x y
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend added $inst
    }
}
# A buffer that a repair put in front of a diode alone has no load once the
# diode is joined to its pin's net: in run R16 max_length6750 was left so at
# the top, and the detailed router stopped on its output (DRT-0222). Such
# buffers and inverters are removed, and those that drove only them in turn.
set dangling 0
while {1} {
    set found {}
    foreach inst [$block getInsts] {
        if {![regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set net [$iterm getNet]
                if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
                    lappend found [list $inst $net]
                }
            }
        }
    }
    if {[llength $found] == 0} {
        break
    }
    foreach item $found {
        lassign $item inst net
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr dangling
    }
}
if {[llength $added] > 0} {
    detailed_placement -max_displacement {500 800}
    check_placement
    global_connect
}
puts "route: [dict size $pin_diodes] diodes beside macro inputs, $joined joined to their pin's net again, [llength $added] added beside pins and the gates that lanes drive, $dangling buffers left without a load removed"

# GLOBAL ROUTE
source flow/route_settings.tcl
apply_route_adjustments $level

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
# moved or new cells are routed again. The top keeps 0.2 ns of setup margin,
# since its long nets read up to 0.4 ns slower once extracted (run T4).
global_route -start_incremental
set setup_margin [dict get {pcg_lane 0.05 nufenen_pcg 0.2} $level]
repair_timing -setup -setup_margin $setup_margin
# At the top, the wire repair that follows a removed chain reads every net
# over a lane as long on the global routes: in run T12 it added 778 buffers
# for one removed rebuffer, and 40 of them, over the lanes, found no site.
# In the lane, the chains are removed between two incremental sessions, on
# the placement estimates, and the level is routed globally again: removing
# 80 chained rebuffers, 53 of them in one chain, inside the session stopped
# the stage (out of memory in the parasitics' update, run R11).
if {$level eq "pcg_lane"} {
    global_route -end_incremental -congestion_report_file build/$level/7_congestion_repair.rpt {*}$congestion_args
    remove_chained_rebuffers route -placement
    global_route -congestion_iterations 30 -congestion_report_file build/$level/7_congestion.rpt -verbose \
        {*}$congestion_args
    estimate_parasitics -global_routing
    global_route -start_incremental
}

# Hold reads up to 0.08 ns better on the global routes than once extracted,
# at the lane's endpoints within 0.1 ns of a miss (median 0.017 ns), and at
# the top 0.076 ns or more (run T7). The top keeps that much margin. The lane
# keeps the 0.04 ns with which it was signed off, and the ECO stage repairs
# its few endpoints beyond it (4 in run F6).
set hold_margin [dict get {pcg_lane 0.04 nufenen_pcg 0.08} $level]
repair_hold_at_pins route $hold_margin $setup_margin
detailed_placement -max_displacement {500 800}
snap_tree_cells
global_route -end_incremental -congestion_report_file build/$level/7_congestion_repair.rpt {*}$congestion_args
estimate_parasitics -global_routing
report_corners "route: after timing repair"
if {$level eq "nufenen_pcg"} {
    source flow/clock_arrivals.tcl
    report_south_leaves core_clk [microns [[[lindex [insts_of_master pcg_lane] 0] getBBox] yMin]] route
}

# ANTENNAS
# A first pass over a congested route skips the repair, whose incremental
# routing of a congested level takes tens of minutes a round. The diodes it
# adds are legalized with the padding rule while every other cell is locked:
# in trial T28 one of 21 abutted a padded cell and the placement check below
# stopped on it (DPL-0033).
set stage_start [clock seconds]
if {$congestion_args eq {}} {
    set known [inst_names]
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
    legalize_new_cells $known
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

