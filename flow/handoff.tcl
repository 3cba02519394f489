source flow/lib.tcl
set level $::env(LEVEL)
set mode $::env(MODE)
set out build/handoff/$level
read_level_kit $level {slow typ fast}
read_db build/$level/9_final.odb

# PARASITICS
# The kit's extraction rules are nominal. Sign-off takes the slow and fast
# corners as these capacitances times 1.12 and 0.88, through the unit line of
# its parasitics files, and each corner here reads the file scaled that way.
if {$mode eq "func"} {
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
    write_spef $out/$level.spef
}
set file [open $out/$level.spef]
set nominal [read $file]
close $file
foreach {corner scale} {slow 1.12 typ 1 fast 0.88} {
    set scaled $out/${level}_$mode.$corner.spef
    set file [open $scaled w]
    puts -nonewline $file [regsub {\n\*C_UNIT 1 PF\n} $nominal "\n*C_UNIT $scale PF\n"]
    close $file
    read_spef -corner $corner $scaled
    file delete $scaled
}
unset nominal

# CONSTRAINTS
# One file a mode, with the clocks propagated through the built tree and
# every port budget resolved against its reference register. The budgets
# are read only now, with the parasitics and all three corners in, so that
# the register is the one nearest the mean arrival at every corner. Read
# without parasitics in R4, the top's budgets counted from a register 63 ps
# before the mean (slow), and its setup slack came out 67 ps above sign-off's.
set ::clock_tree_built 1
read_sdc constraints/${level}_$mode.sdc
write_sdc -no_timestamp $out/${level}_$mode.sdc
