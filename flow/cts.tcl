source flow/lib.tcl
set level $::env(LEVEL)
read_level_kit $level
read_db build/$level/5_place.odb
read_sdc constraints/${level}_func.sdc
set_kit_rc

# SETTINGS
set block [ord::get_db_block]
set signal_layers [[odb::dbStringProperty_find $block flow_signal_layers] getValue]
set clock_layers [[odb::dbStringProperty_find $block flow_clock_layers] getValue]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layers $rules_clock_layers
apply_padding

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

# Slow-corner clock arrivals at the flops, the property being the latest of
# the loaded corners.
proc register_arrivals {} {
    set arrivals {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {[string match sg13g2_* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend arrivals [get_property $pin arrival_max_rise]
        }
    }
    return [lsort -real $arrivals]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# CLOCK TREE
# IHP's Liberty allows a fanout of 8, on clock nets too, so the leaf clusters
# stop at 8 sinks. The root is buffered every 100 um in a lane. The top's
# trunk crosses 3.3 mm of sparse logic, and buffers every 100 um put its far
# flops 4.8 ns behind the pin, so there they stand 250 um apart. The trunk
# gets no non-default rule, because repair_timing on such a tree stops with
# ODB-0445.
set start [clock seconds]
set buffer_distance [dict get {pcg_lane 100 nufenen_pcg 250} $level]
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -macro_clustering_size 8 -macro_clustering_max_diameter 60 \
    -distance_between_buffers $buffer_distance -balance_levels -repair_clock_nets -apply_ndr none
puts "cts: tree built in [expr {[clock seconds] - $start}] s"

set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
estimate_parasitics -placement

# BANK CLOCKS
# Each bank's read-port gate takes its clock from a trunk net that reaches
# it about 0.55 ns ahead of the flops at the slow corner, so that the read
# data comes early. The write-port gate leads by 0.2 ns only, since its write
# data comes late from the adder while the self-test still reads through it.
# Trunk nets with a full fanout of 8 are passed over.
#
# The builder balances each bank's gated net with two buffers, which only
# delay the bank behind its gate. They are taken out first, so that the gate
# itself can stay later in the tree and keep its enable path.
#
# Every other load on the removed buffers' nets, such as the buffer that
# feeds the bank's self-test clock pin, moves to the gate's net as well. A
# gate that clocks more than one macro, as the top's descriptor gate does for
# both halves 0.8 mm apart, keeps its buffers, since the gate alone cannot
# drive that wire.
proc clock_gate_of {pin} {
    set chain {}
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
    while {[get_property $driver ref_name] ne "sg13g2_slgcp_1"} {
        lappend chain [sta::sta_to_db_inst $driver]
        set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects \
            [get_pins -of_objects $driver -filter "direction == input"]] -filter "direction == output"]]
    }
    return [list $driver $chain]
}

array unset gate_macros
foreach bank_pin [get_pins -hierarchical {*/A_CLK */B_CLK}] {
    set gate [get_full_name [lindex [clock_gate_of $bank_pin] 0]]
    lappend gate_macros($gate) [get_full_name [get_cells -of_objects $bank_pin]]
}
set bank_buffers {}
foreach bank_pin [get_pins -hierarchical {*/A_CLK */B_CLK}] {
    lassign [clock_gate_of $bank_pin] driver chain
    if {[llength [lsort -unique $gate_macros([get_full_name $driver])]] > 1} {
        continue
    }
    set gate_net [sta::sta_to_db_net [get_nets -of_objects [get_pins [get_full_name $driver]/GCLK]]]
    foreach inst $chain {
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                continue
            }
            foreach iterm [[$output getNet] getITerms] {
                if {$iterm ne $output && [lsearch -exact $chain [$iterm getInst]] < 0} {
                    $iterm disconnect
                    $iterm connect $gate_net
                }
            }
        }
        lappend bank_buffers [get_cells [$inst getName]]
    }
}
foreach buffer [lsort -unique $bank_buffers] {
    set inst [sta::sta_to_db_inst $buffer]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        $iterm disconnect
        if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
    odb::dbInst_destroy $inst
}
puts "cts: [llength [lsort -unique $bank_buffers]] buffers removed behind the bank gates"
estimate_parasitics -placement

set flops [register_arrivals]
set flop_mean [mean $flops]
foreach bank_pin [get_pins -hierarchical {*/A_CLK */B_CLK}] {
    set bank_lead [expr {[string match */A_CLK [get_full_name $bank_pin]] ? 0.55 : 0.2}]
    set gate [lindex [clock_gate_of $bank_pin] 0]
    set gate_clock [get_pins [get_full_name $gate]/CLK]
    set gate_delay [expr {[get_property $bank_pin arrival_max_rise] - [get_property $gate_clock arrival_max_rise]}]
    set target [expr {$flop_mean - $bank_lead - $gate_delay}]

    set best {}
    set best_error 1e9
    set net [get_nets -of_objects $gate_clock]
    while {1} {
        set driver [get_pins -of_objects $net -filter "direction == output"]
        if {$driver eq ""} {
            set arrival 0.0
        } else {
            set arrival [get_property $driver arrival_max_rise]
        }
        set loads [llength [get_pins -of_objects $net -filter "direction == input"]]
        set error [expr {abs($arrival - $target)}]
        if {$loads < 8 && $error < $best_error} {
            set best $net
            set best_error $error
        }
        if {$driver eq ""} {
            break
        }
        set buffer [get_cells -of_objects $driver]
        if {![string match sg13g2_buf_* [get_property $buffer ref_name]]} {
            break
        }
        set net [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == input"]]
    }
    if {$best ne "" && [get_full_name $best] ne [get_full_name [get_nets -of_objects $gate_clock]]} {
        set iterm [sta::sta_to_db_pin $gate_clock]
        $iterm disconnect
        $iterm connect [sta::sta_to_db_net $best]
        puts "cts: [get_full_name $gate] clocked from [get_full_name $best]"
    }
}
estimate_parasitics -placement

# WIDE CLOCK NETS
# The builder gave the top's read data gate a single buffer that drove all 32
# of its leaf buffers along the south strip (run T10), against the fanout
# limit of 8. The loads of such a net are taken in order of position, at most
# eight to a group, and each group gets a buffer of its own at its centre.
set split 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend loads [list $x $y [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    if {[llength $loads] <= 8} {
        continue
    }
    set groups [expr {([llength $loads] + 7) / 8}]
    if {$groups > 8} {
        error "cts: [$net getName] has [llength $loads] loads, too many for one level of buffers"
    }
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    set xs [lmap load $loads {lindex $load 0}]
    set ys [lmap load $loads {lindex $load 1}]
    set along [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set loads [lsort -integer -index $along $loads]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
        set pins {}
        set sum_x 0
        set sum_y 0
        set group [lrange $loads $first [expr {$first + $size - 1}]]
        foreach load $group {
            lassign $load x y name
            lappend pins [get_pins $name]
            incr sum_x $x
            incr sum_y $y
        }
        set location [list [microns [expr {$sum_x / [llength $group]}]] [microns [expr {$sum_y / [llength $group]}]]]
        insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pins -location $location \
            -buffer_name clock_split_$split -net_name clock_split_net_$split
        [sta::sta_to_db_net [get_nets -of_objects [lindex $pins 0]]] setSigType CLOCK
        incr split
    }
    puts "cts: [$net getName] split into $groups groups of its [llength $loads] loads"
}
estimate_parasitics -placement

set flops [register_arrivals]
set flop_mean [mean $flops]
puts [format "cts: flop clock arrival %.3f to %.3f ns, mean %.3f, at the slow corner" \
    [lindex $flops 0] [lindex $flops end] $flop_mean]
foreach bank_pin [get_pins -hierarchical {*/A_CLK */B_CLK}] {
    puts [format "cts: %s at %.3f ns, %.3f ns ahead of the mean flop" [get_full_name $bank_pin] \
        [get_property $bank_pin arrival_max_rise] [expr {$flop_mean - [get_property $bank_pin arrival_max_rise]}]]
}
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast
report_corners "cts: before repair"

# TIMING REPAIR
# The top keeps 0.2 ns of setup margin, since its long nets read up to 0.4 ns
# slower once extracted (run T4). Its slews and loads are repaired here with
# a margin of a fifth, since once extracted a table's data pin read 0.716 ns
# against its limit of 0.595 ns, and the descriptor gate's enable 2.574 ns
# against 2.507 ns (run T4).
if {$level eq "nufenen_pcg"} {
    repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 250
}
repair_timing -setup -setup_margin [dict get {pcg_lane 0.05 nufenen_pcg 0.2} $level]

remove_chained_rebuffers cts -placement

# The hold margin is kept small, since hold buffers at the fast corner
# lengthen the slow-corner paths too.
repair_timing -hold -hold_margin 0.04
puts "cts: timing repair done at [expr {[clock seconds] - $start}] s"

# DETAILED PLACEMENT
detailed_placement -max_displacement {500 800}
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
report_corners "cts: after repair"
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout capacitance slew} -digits 3 \
    > build/$level/6_cts_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 > build/$level/6_cts_hold.rpt
puts "cts: done at [expr {[clock seconds] - $start}] s"

write_db build/$level/6_cts.odb
