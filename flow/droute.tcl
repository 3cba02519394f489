source flow/lib.tcl
set level $::env(LEVEL)
read_level_kit $level
read_db build/$level/7_groute.odb
set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
set_kit_rc

# SETTINGS
set block [ord::get_db_block]
set signal_layers [[odb::dbStringProperty_find $block flow_signal_layers] getValue]
set clock_layers [[odb::dbStringProperty_find $block flow_clock_layers] getValue]
set_routing_layers -signal $signal_layers -clock $clock_layers
set iterations [expr {[info exists ::env(DROUTE_ITERATIONS)] ? $::env(DROUTE_ITERATIONS) : 64}]

# CLOCK TRUNKS
# The detailed router has no layer range for a single net, and the global
# route gives a trunk net every layer from Metal1 to Metal4 over the gcell of
# each of its pins, so trunk legs of up to a gcell ran on Metal2 and Metal3
# beside the tree's pins (run F5). The trunk nets are therefore routed first
# and alone on the clock layers, with access points that stack vias from
# Metal1 straight up to Metal4, and are held as fixed special wiring while
# the other nets are routed.
#
# Pin access runs as a step of its own whenever no net is special, since the
# router crashes (signal 11 in updateDbAccessPoints) when it writes access
# points back over special nets. Both routes then keep those access points.
set trunks [clock_trunk_nets]
array unset trunk
foreach net $trunks {
    set trunk([$net getName]) 1
}
set clock_bottom [lindex [split $clock_layers -] 0]

# The global route can take a trunk over a crowded gcell on a layer above
# the clock layers: in run T12 a branch bridged a strap's via stacks at a
# channel's mouth on TopMetal1. The trunks route alone here, so such a guide
# moves to the clock layer of its direction, which the router refuses
# otherwise (DRT-0155).
set tech [ord::get_db_tech]
set clock_levels [lmap name [split $clock_layers -] {[$tech findLayer $name] getRoutingLevel}]
set clock_top [$tech findRoutingLayer [lindex $clock_levels end]]
set lowered 0
foreach net $trunks {
    set guides {}
    foreach guide [take_guides $net] {
        lassign $guide layer via_layer
        if {[$layer getRoutingLevel] > [$clock_top getRoutingLevel]} {
            foreach clock_level $clock_levels {
                if {[[$tech findRoutingLayer $clock_level] getDirection] eq [$layer getDirection]} {
                    set layer [$tech findRoutingLayer $clock_level]
                }
            }
            set via_layer $layer
            incr lowered
        } elseif {$via_layer ne "NULL" && [$via_layer getRoutingLevel] > [$clock_top getRoutingLevel]} {
            set via_layer $layer
        }
        lappend guides [lreplace $guide 0 1 $layer $via_layer]
    }
    give_guides $net $guides
}
puts "route: $lowered trunk guides moved down to the clock layers"

set_routing_layers -signal $clock_layers -clock $clock_layers
pin_access -via_access_layer $clock_bottom
set set_aside {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [info exists trunk([$net getName])]} {
        continue
    }
    lappend set_aside $net [take_guides $net]
    $net setSpecial
}
set start [clock seconds]
detailed_route -output_drc build/$level/8_droute_clock_drc.rpt -droute_end_iter $iterations -no_pin_access \
    -via_access_layer $clock_bottom -verbose 1
puts "route: [llength $trunks] trunk nets routed in [expr {[clock seconds] - $start}] s"

foreach {net guides} $set_aside {
    $net clearSpecial
    give_guides $net $guides
}
set_routing_layers -signal $signal_layers -clock $clock_layers
pin_access
set trunk_guides {}
foreach net $trunks {
    lappend trunk_guides $net [take_guides $net]
    hold_wire $net
}

# DETAILED ROUTE
# A first pass over a congested global route stops early, since its
# violations cannot all be repaired.
set start [clock seconds]
detailed_route -output_drc build/$level/8_droute_drc.rpt -droute_end_iter $iterations -no_pin_access -verbose 1
puts "route: detailed route took [expr {[clock seconds] - $start}] s"

# ANTENNAS
# The detailed routes can break the antenna rule where the global routes did
# not. Diodes go onto those nets and the router routes them again, for up to
# three rounds. The trunk nets stay held, so no diode lands on them, and are
# let go only for the pin access of the new diodes.
set rounds 0
while {$rounds < 3 && [check_antennas] > 0} {
    set known [inst_names]
    repair_antennas sg13g2_antennanp -ratio_margin 10
    legalize_new_cells $known
    foreach net $trunks {
        release_wire $net
    }
    pin_access
    foreach net $trunks {
        hold_wire $net
    }
    detailed_route -output_drc build/$level/8_droute_drc.rpt -droute_end_iter $iterations -no_pin_access -verbose 1
    incr rounds
}
puts "route: $rounds rounds of antenna repair after detailed routing"

foreach {net guides} $trunk_guides {
    release_wire $net
    give_guides $net $guides
}

# REPORTS
# A net that still breaks the rule stops the run here, since sign-off would
# fail on it.
set violations [check_antennas -report_file build/$level/8_antenna.rpt]
if {$violations > 0} {
    write_db build/$level/8_droute_antenna_failed.odb
    error "route: $violations nets break the antenna rule after $rounds rounds of repair (build/$level/8_antenna.rpt)"
}
estimate_parasitics -global_routing
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout capacitance slew} -digits 3 \
    > build/$level/8_droute_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 > build/$level/8_droute_hold.rpt

write_db build/$level/8_droute.odb
