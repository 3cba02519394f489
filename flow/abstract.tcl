source flow/lib.tcl
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "pcg_lane"}]
set out [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "build/$level"}]
read_level_kit $level
read_db build/$level/$::env(STAGE).odb
set lef $out/$level.lef
write_abstract_lef -bloat_occupied_layers $lef

# OBSTRUCTIONS
# The writer stops its obstructions at the core, 0.96 um inside the outline,
# and in a trial the top routed a net 1,426 um along that strip on Metal2,
# which broke the antenna rule. Each layer up to Metal5 is therefore blocked
# over the whole outline. TopMetal1 holds nothing of the level but its supply
# straps, which are pins, and the parent's straps must lie on them, so that
# layer is taken out of the obstructions.
set die [[ord::get_db_block] getDieArea]
set outline [format "     RECT  0 0 %.3f %.3f ;" [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
set file [open $lef]
set lines [split [read $file] \n]
close $file
set kept {}
set section ""
set skip 0
set blocked {}
foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set section obs
    } elseif {$section eq "obs" && [regexp {^\s*END\s*$} $line]} {
        set section ""
        set skip 0
    } elseif {$section eq "obs" && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
        set skip [expr {$layer eq "TopMetal1"}]
        if {!$skip} {
            lappend kept $line $outline
            lappend blocked $layer
        }
        continue
    } elseif {$section eq "obs" && [regexp {^\s*RECT\s} $line]} {
        continue
    }
    if {!$skip} {
        lappend kept $line
    }
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    if {$layer ni $blocked} {
        error "abstract: $level has no obstruction on $layer"
    }
}

# ANTENNA AREAS
# Each signal pin gets its gate or diffusion area after its USE line.
source flow/antenna.tcl
set antenna_lefs [list $stdcell_lef]
foreach name $sram_names {
    lappend antenna_lefs $kit/sg13g2_sram/lef/${name}.lef
}
set antenna_areas [read_antenna_areas $antenna_lefs]
set block [ord::get_db_block]
set written {}
set pin ""
foreach line $kept {
    lappend written $line
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
        continue
    }
    if {$pin ne "" && [regexp {^\s*USE\s+(\w+)} $line -> use]} {
        set bterm [$block findBTerm $pin]
        if {$bterm eq "NULL"} {
            error "abstract: pin $pin is not in the database"
        }
        if {$use ni {POWER GROUND}} {
            lappend written {*}[pin_antenna_lines $bterm $antenna_areas "    "]
        }
        set pin ""
    }
}
set file [open $lef w]
puts -nonewline $file [join $written \n]
close $file
