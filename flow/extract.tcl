source flow/lib.tcl
set level $::env(LEVEL)
set stage $::env(STAGE)
read_level_kit $level
read_db build/$level/$stage.odb
set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc

# CORNERS
# The kit's extraction rules give nominal parasitics. The slow and fast
# corners take its capacitance scaled by 1.12 and 0.88, as sign-off's
# corners do.
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set nominal build/$level/$stage.spef
extract_parasitics -ext_model_file $rules
write_spef $nominal
foreach {corner scale} {slow 1.12 fast 0.88} {
    set scaled build/$level/${stage}_$corner.spef
    exec sed -e "0,/^\\*C_UNIT 1 PF/s//*C_UNIT $scale PF/" $nominal > $scaled
    if {[catch {exec grep -m 1 "^\\*C_UNIT $scale PF" $scaled}]} {
        error "extract: $scaled has no scaled capacitance unit"
    }
}
file delete $nominal

# REPORTS
# The timer reads the corner files back, since it takes no parasitics from
# the extractor itself.
foreach corner {slow fast} {
    read_spef -corner $corner build/$level/${stage}_$corner.spef
}
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "extract: %s, %s setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f ns" $stage $corner \
        [expr {1e9 * [sta::worst_slack_scene $scene max]}] \
        [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}] \
        [expr {1e9 * [sta::worst_slack_scene $scene min]}] \
        [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene min]}]]
}
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout capacitance slew} -digits 3 \
    > build/$level/${stage}_extracted_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 > build/$level/${stage}_extracted_hold.rpt
