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

# DETAILED ROUTE
# A first pass over a congested global route stops early, since its
# violations cannot all be repaired.
set iterations [expr {[info exists ::env(DROUTE_ITERATIONS)] ? $::env(DROUTE_ITERATIONS) : 64}]
set start [clock seconds]
detailed_route -output_drc build/$level/8_droute_drc.rpt -droute_end_iter $iterations -verbose 1
puts "route: detailed route took [expr {[clock seconds] - $start}] s"

# ANTENNAS
# The detailed routes can break the antenna rule where the global routes did
# not. Diodes go onto those nets and the router routes them again, for up to
# three rounds.
set rounds 0
while {$rounds < 3 && [check_antennas] > 0} {
    repair_antennas sg13g2_antennanp -ratio_margin 10
    detailed_route -output_drc build/$level/8_droute_drc.rpt -droute_end_iter $iterations -verbose 1
    incr rounds
}
puts "route: $rounds rounds of antenna repair after detailed routing"

# REPORTS
check_antennas -report_file build/$level/8_antenna.rpt
estimate_parasitics -global_routing
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout capacitance slew} -digits 3 \
    > build/$level/8_droute_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 > build/$level/8_droute_hold.rpt

write_db build/$level/8_droute.odb
