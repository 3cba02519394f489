source flow/lib.tcl
set corner $::env(CORNER)

# One corner a session, since with both loaded the fast view takes the slow
# clock-to-output.
read_kit {} {} [list $corner]
read_db build/pcg_lane/$::env(STAGE).odb

# write_timing_model counts a port's driving cell into every arc, so the
# views are written with the lane's driving cells dropped while its SDC is read.
set ::clock_tree_built 1
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc constraints/pcg_lane_func.sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

if {$::env(STAGE) eq "9_final"} {
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
} else {
    set_kit_rc
    estimate_parasitics -placement
}
write_timing_model -library_name pcg_lane_$corner -cell_name pcg_lane build/pcg_lane/pcg_lane_$corner.lib
