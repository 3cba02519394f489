source flow/lib.tcl
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "pcg_lane"}]
set out [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "build/$level"}]
read_level_kit $level
read_db build/$level/$::env(STAGE).odb
set lef $out/$level.lef
write_abstract_lef -bloat_occupied_layers $lef

# TopMetal1 holds nothing of the level but its supply straps, which are pins.
# The writer also blocks the whole layer, where the parent's straps must lie
# on those pins, so that layer is taken out of the obstructions.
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
