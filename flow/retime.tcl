# SOUTH STRIP CLOCKS (top only)
# Every node of the top's register tree stands in the band above the lanes,
# so a leaf in the south strip below them hangs on a branch that runs 1.5 to
# 2.5 mm down a channel. The drain port's registers there were clocked up to
# 0.63 ns after the mean of the top's registers (run T4, where the limit is
# 0.5 ns with macros). Each branch whose registers come more than 0.25 ns
# late is moved up the tree, to a node whose arrival is earlier by the
# branch's lateness and which adds at most 500 um to the wire into the
# branch's head. The branch keeps its buffers.
#
# Lateness is read on a trial global route, since the placement estimates
# of the tree stage put these branches twice as late. The moves are made in
# a session of their own: after a move on a routed database, repair_timing
# stopped with EST-0104 (inconsistent parasitics) in every order tried.
source flow/lib.tcl
set level $::env(LEVEL)
read_level_kit $level
read_db build/$level/6_cts.odb
set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
set_kit_rc
source flow/clock_arrivals.tcl
source flow/route_settings.tcl

set block [ord::get_db_block]
set_routing_layers \
    -signal [[odb::dbStringProperty_find $block flow_signal_layers] getValue] \
    -clock [[odb::dbStringProperty_find $block flow_clock_layers] getValue]
apply_padding
apply_route_adjustments $level
global_route -congestion_iterations 30 -allow_congestion
estimate_parasitics -global_routing

set strip_top [microns [[[lindex [insts_of_master pcg_lane] 0] getBBox] yMin]]
report_south_leaves core_clk $strip_top retime

# CLOCK PIN LOADS
# A register clock pin slews slowly where its net carries much wire, as when
# the net also runs on to a distant repeater. In run T7 a reset register hung
# on such a net of 0.33 pF, which ran 1.2 mm on to a repeater, and its clock
# pin slewed 171.5 ps at the typical corner (limit 150 ps), while the leaves
# of eight registers slewed 30 to 50 ps. The pins are read on the trial
# route, before any edit, and those over 150 ps at the slow corner, or on a
# net over 0.25 pF, are buffered below. (The trial route reads the leaves of
# the descriptor bus at 100 to 141 ps, which extract at under 50 ps.)
set slow_scene [sta::find_scene slow]
set loaded_pins {}
foreach pin [get_pins -hierarchical */CLK] {
    set net [get_nets -of_objects $pin]
    set capacitance [$net capacitance $slow_scene max]
    set slew [get_property $pin slew_max]
    if {$slew > 0.150 || $capacitance > 0.25e-12} {
        lappend loaded_pins [get_full_name $pin]
        puts [format "retime: %s on %s, %.3f pF, %.0f ps" [get_full_name $pin] [get_full_name $net] \
            [expr {$capacitance * 1e12}] [expr {$slew * 1e3}]]
    }
}

# EARLY CLOCK GATES
# The tree builder balanced the drain's read data gate against estimates that
# put its 128 registers 0.69 ns ahead of the mean register at sign-off (run
# T10), against the port skew limit of 0.5 ns. The lead of each gate's
# registers is read here on the trial route (0.57 ns for that gate in T10),
# and a gate that leads by more than 0.15 ns gets buffers in series ahead of
# its clock pin below.
proc gate_registers {gate} {
    set pins {}
    set queue [list [get_nets -of_objects [get_pins [get_full_name $gate]/GCLK]]]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $load]
            set master [get_property $cell ref_name]
            if {[string match sg13g2_buf_* $master]} {
                lappend queue [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
            } elseif {[string match sg13g2_*df* $master]} {
                lappend pins $load
            }
        }
    }
    return $pins
}

set core_arrivals {}
array unset core_register
foreach register [register_clock_pins core_clk] {
    lappend core_arrivals [lindex $register 1]
    set core_register([get_full_name [lindex $register 0]]) 1
}
set core_mean [expr {[tcl::mathop::+ {*}$core_arrivals] / double([llength $core_arrivals])}]
set gate_leads {}
foreach inst [insts_of_master sg13g2_slgcp_1] {
    set gate [get_cells [$inst getName]]
    set registers [lmap pin [gate_registers $gate] {
        expr {[info exists core_register([get_full_name $pin])] ? $pin : [continue]}
    }]
    if {[llength $registers] == 0} {
        continue
    }
    set arrivals [lmap pin $registers {get_property $pin arrival_max_rise}]
    set lead [expr {$core_mean - [tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
    puts [format "retime: %s clocks %d registers %.3f ns ahead of the mean register" [get_full_name $gate] \
        [llength $registers] $lead]
    if {$lead > 0.15} {
        lappend gate_leads [get_full_name $gate] $lead
    }
}

set moved [retime_south_branches core_clk $strip_top]
puts "retime: $moved branches moved"

# A moved branch head can leave a register on a net that now runs on to
# the next leaf, and the trial route reads such a pin too fast: in trial T20
# drain_rvalid hung 470 um along such a net, and in run R5 600 um from its
# driver, where it slewed 178.9 ps at the typical corner at sign-off
# (limit 150 ps) but under 150 ps on the trial route at the slow corner.
# After the moves, every register clock pin in the south strip on a net
# that also feeds a buffer of the tree, and more than 300 um from the net's
# driver, is buffered below as well. The band's trunks are left as the tree
# builder made them.
foreach pin [get_pins -hierarchical */CLK] {
    set name [get_full_name $pin]
    if {$name in $loaded_pins} {
        continue
    }
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
        continue
    }
    set tree 0
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
        if {[string match sg13g2_buf_* [get_property [get_cells -of_objects $load] ref_name]]} {
            set tree 1
        }
    }
    lassign [inst_xy [get_cells -of_objects $pin]] x y
    lassign [inst_xy [get_cells -of_objects $driver]] driver_x driver_y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$tree && $y < $strip_top && $distance > 300.0} {
        lappend loaded_pins $name
        puts [format "retime: %s on the trunk net %s, %.0f um from its driver" $name [get_full_name $net] $distance]
    }
}

# HOLD BUFFERS
# The tree stage's hold buffers were sized against the arrivals before the
# move. The drain's address registers, 0.6 ns earlier once moved, kept
# 2.3 ns of delay cells on their inputs and missed setup by 0.23 ns (run
# T5). All of them are taken out here, and the route stage repairs hold
# again against the moved tree.
set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
    if {![regexp {^hold[0-9]+$} [$inst getName]]} {
        continue
    }
    set input NULL
    set output NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set input [$iterm getNet]
        } elseif {[$iterm isOutputSignal]} {
            set output [$iterm getNet]
        }
    }
    if {$input eq "NULL" || $output eq "NULL"} {
        error "retime: the hold buffer [$inst getName] is not connected"
    }
    foreach iterm [$inst getITerms] {
        $iterm disconnect
    }
    foreach iterm [$output getITerms] {
        $iterm disconnect
        $iterm connect $input
    }
    foreach bterm [$output getBTerms] {
        $bterm disconnect
        $bterm connect $input
    }
    odb::dbNet_destroy $output
    odb::dbInst_destroy $inst
    incr removed
}
puts "retime: $removed hold buffers removed"

# LOADED CLOCK PINS
# Each pin found above gets a buffer of its own, so that the heavy net sees
# only a buffer input. The buffer stands beside the pin, or halfway to the
# net's driver for a pin more than 500 um from it: in run T5 the drain's
# ready flag sat 1.4 mm behind its last repeater. (Buffering every clock net
# again by length, with repair_clock_nets, put the mean register 0.7 ns later
# and the south strip 2 ns later.)
# The buffers go in on placement parasitics, since those of the trial route
# no longer match the edited nets (EST-0104).
estimate_parasitics -placement
set buffered 0
foreach name $loaded_pins {
    set pin [get_pins $name]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set driver NULL
    foreach iterm [[[$inst findITerm [get_property $pin lib_pin_name]] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    lassign [$inst getLocation] x y
    set buffer_x [microns $x]
    set buffer_y [microns $y]
    if {$driver ne "NULL"} {
        lassign [$driver getLocation] driver_x driver_y
        set distance [microns [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
        if {$distance > 500.0} {
            set buffer_x [microns [expr {($x + $driver_x) / 2}]]
            set buffer_y [microns [expr {[microns $y] < $strip_top ? $y : ($y + $driver_y) / 2}]]
        }
    }
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pin -location [list $buffer_x $buffer_y] \
        -buffer_name clock_load_$buffered -net_name clock_load_net_$buffered
    puts [format "retime: %s gets a clock buffer at (%.0f, %.0f)" $name $buffer_x $buffer_y]
    incr buffered
}
puts "retime: $buffered loaded register clock pins buffered"

# Each buffer is added on placement parasitics and its delay read there. The
# chain aims 0.15 ns past the lead, since the trial route read the read data
# registers 0.08 ns late against extraction in run T10 and 0.44 ns late in
# run T11, whose two buffers (0.26 ns) left them 0.43 ns early at sign-off.
#
# The chain goes in at the head of the gate's own branch, the highest buffer
# whose net feeds nothing else, since the branch runs down a channel and the
# chain beside a gate in the south strip crowded the clock layers at the
# channel's mouth: in run T12 the global route took the branch to TopMetal1
# there.
foreach {name lead} $gate_leads {
    set clock_pin [get_pins $name/CLK]
    set head_pin $clock_pin
    while {1} {
        set net [get_nets -of_objects $head_pin]
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {$driver eq "" || [llength [get_pins -of_objects $net -filter "direction == input"]] > 1} {
            break
        }
        set buffer [get_cells -of_objects $driver]
        if {![string match sg13g2_buf_* [get_property $buffer ref_name]]} {
            break
        }
        set head_pin [get_pins -of_objects $buffer -filter "direction == input"]
    }
    set location [inst_xy [get_cells -of_objects $head_pin]]
    set start_arrival [get_property $clock_pin arrival_max_rise]
    set added 0
    while {[get_property $clock_pin arrival_max_rise] - $start_arrival < $lead + 0.15} {
        if {$added == 12} {
            error "retime: twelve buffers do not make up the lead of $name"
        }
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $head_pin -location $location \
            -buffer_name gate_delay_$added -net_name gate_delay_net_$added
        [sta::sta_to_db_net [get_nets -of_objects $head_pin]] setSigType CLOCK
        estimate_parasitics -placement
        incr added
    }
    puts [format "retime: %s gets %d buffers ahead of %s, %.3f ns" $name $added [get_full_name $head_pin] \
        [expr {[get_property $clock_pin arrival_max_rise] - $start_arrival}]]
}

# TRUNK NET TYPE
# Every trunk net is typed as a clock net, so that the global route keeps it
# on the clock layers. The repeaters of a long branch drive nets of signal
# type, and in run T12 the global route took one of them (the read data
# gate's clock) to TopMetal1, whose guide the trunk route refused (DRT-0155).
set retyped 0
foreach net [clock_trunk_nets] {
    if {[$net getSigType] ne "CLOCK"} {
        $net setSigType CLOCK
        incr retyped
    }
}
puts "retime: $retyped trunk nets typed as clock nets"

write_db build/$level/6_retime.odb
