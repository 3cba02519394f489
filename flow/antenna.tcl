# ANTENNA AREAS
# The figures are read from the masters' own LEF files, since the database's
# antenna accessors fill C++ vectors that Tcl cannot pass. A pin that gives
# its gate area on several layers has the largest taken.
proc read_antenna_areas {lefs} {
    set areas {}
    foreach lef $lefs {
        if {![file exists $lef]} {
            error "antenna: $lef is missing"
        }
        set file [open $lef]
        set macro ""
        set pin ""
        while {[gets $file line] >= 0} {
            if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
                set pin ""
            } elseif {$macro ne "" && [regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
            } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
                set pin ""
            } elseif {$pin ne "" && [regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+([\d.eE+-]+)} $line -> kind value]} {
                set key [list $macro $pin [string tolower $kind]]
                if {![dict exists $areas $key] || $value > [dict get $areas $key]} {
                    dict set areas $key $value
                }
            }
        }
        close $file
    }
    return $areas
}

# An input carries the gate area of every cell pin that its net reaches
# inside the level, and an output the diffusion area of the pins that drive
# it. A diode on an input's net is given as that pin's diffusion area.
proc pin_antenna_lines {bterm areas indent} {
    set net [$bterm getNet]
    set layer ""
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
        }
    }
    set gate 0.0
    set diff 0.0
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            set mterm [$iterm getMTerm]
            set master [[$mterm getMaster] getName]
            set gate_key [list $master [$mterm getName] gate]
            set diff_key [list $master [$mterm getName] diff]
            if {[$iterm isInputSignal] && [dict exists $areas $gate_key]} {
                set gate [expr {$gate + [dict get $areas $gate_key]}]
            } elseif {[$iterm isInputSignal] && ![dict exists $areas $diff_key]} {
                error "antenna: $master pin [$mterm getName] on net [$net getName] has no antenna area"
            }
            # Diodes are inputs with a diffusion area only.
            if {[dict exists $areas $diff_key]} {
                set diff [expr {$diff + [dict get $areas $diff_key]}]
            }
        }
    }
    set lines {}
    if {[$bterm getIoType] in {INPUT INOUT}} {
        lappend lines "${indent}ANTENNAMODEL OXIDE1 ;" [format "%sANTENNAGATEAREA %.4f LAYER %s ;" $indent $gate $layer]
    }
    if {[$bterm getIoType] in {OUTPUT INOUT} || $diff > 0} {
        lappend lines [format "%sANTENNADIFFAREA %.4f LAYER %s ;" $indent $diff $layer]
    }
    return $lines
}
