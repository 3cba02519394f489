source flow/lib.tcl
set level $::env(LEVEL)
read_level_kit $level
read_db build/$level/2_floorplan.odb

# SCAN FLOPS
# The swap runs ahead of the power grid, because scan_replace crashes on a
# database that already holds one in this kit.
scan_replace

set plain 0
set scan 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
        incr scan
    } elseif {[string match sg13g2_df* $master]} {
        incr plain
    }
}
puts "scan_replace: $scan scan flops, $plain flops without a scan twin"
if {$plain > 0} {
    error "scan_replace: $plain flops of $level were not replaced"
}

write_db build/$level/3_scan.odb
