source flow/lib.tcl
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "pcg_lane"}]
set out [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "build/$level"}]
set corner $::env(CORNER)

# One corner a session, since with both loaded the fast view takes the slow
# clock-to-output.
read_level_kit $level [list $corner]
read_db build/$level/$::env(STAGE).odb

# write_timing_model counts a port's driving cell into every arc, so the
# views are written with the level's driving cells dropped while its SDC is read.
set ::clock_tree_built 1
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc constraints/${level}_func.sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

# The timer reads no parasitics from extract_parasitics alone: a view written
# so timed the lane's wires as if they had none, and put its clock 0.48 ns
# early at the drain's ready register (1.41 ns against 1.89 ns) and its
# outputs about 0.76 ns early against flat timing (run T7). The extracted
# parasitics are written out and read back before the view is written.
if {$::env(STAGE) eq "9_final"} {
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
    set spef $out/${level}_$corner.view.spef
    write_spef $spef
    read_spef $spef
    file delete $spef
} else {
    set_kit_rc
    estimate_parasitics -placement
}
write_timing_model -library_name ${level}_$corner -cell_name $level $out/${level}_$corner.lib

# INPUT TRANSITIONS
# The lane is closed with sg13g2_buf_4 driving each input, which gives
# 0.285 ns at its clock pin and a few tens of ps at the others. Its view
# limits every input to 0.30 ns, so the top's repair and sign-off hold the
# lane's pins near what the lane was closed with. At 0.30 ns on every data
# input R4's lane keeps +0.31 ns on its input paths (0.04 ns less).
if {$level eq "pcg_lane"} {
    set view $out/${level}_$corner.lib
    set file [open $view]
    set lines [split [read $file] \n]
    close $file
    set kept {}
    set pin ""
    set limited 0
    foreach line $lines {
        lappend kept $line
        if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> name]} {
            set pin $name
        } elseif {$pin ne "" && [regexp {^(\s*)direction : input;} $line -> indent]} {
            lappend kept "${indent}max_transition : 0.30;"
            incr limited
            set pin ""
        }
    }
    if {$limited == 0} {
        error "timing_model: no input pin found in $view"
    }
    set file [open $view w]
    puts -nonewline $file [join $kept \n]
    close $file
    puts "timing_model: $limited inputs of $view limited to the lane's input transitions"
}
