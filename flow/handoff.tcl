source flow/lib.tcl
set level $::env(LEVEL)
set mode $::env(MODE)
set out build/handoff/$level
read_level_kit $level {slow}
read_db build/$level/9_final.odb

# CONSTRAINTS
# One file a mode, with the clocks propagated through the built tree and
# every port budget resolved to a number.
set ::clock_tree_built 1
read_sdc constraints/${level}_$mode.sdc
write_sdc -no_timestamp $out/${level}_$mode.sdc

# PARASITICS
# The kit's extraction rules are nominal. Sign-off takes the slow and fast
# corners as these capacitances times 1.12 and 0.88.
if {$mode eq "func"} {
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
    write_spef $out/$level.spef
}
