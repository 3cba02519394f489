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
stitch_scan_chains
puts "place: global placement and stitch took [expr {[clock seconds] - $start}] s"

# REPAIR
estimate_parasitics -placement
repair_design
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
