source flow/lib.tcl
read_kit
read_db build/pcg_lane/$::env(STAGE).odb
set lef build/pcg_lane/pcg_lane.lef
write_abstract_lef -bloat_occupied_layers $lef

# TopMetal1 holds nothing of the lane but its supply straps, which are pins.
# The writer also blocks the whole layer, where the top's straps must lie on
# those pins, so that layer is taken out of the obstructions.
set file [open $lef]
set lines [split [read $file] \n]
close $file
set kept {}
set section ""
set skip 0
foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set section obs
    } elseif {$section eq "obs" && [regexp {^\s*END\s*$} $line]} {
        set section ""
        set skip 0
    } elseif {$section eq "obs" && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
        set skip [expr {$layer eq "TopMetal1"}]
    }
    if {!$skip} {
        lappend kept $line
    }
}
set file [open $lef w]
puts -nonewline $file [join $kept \n]
close $file
