# Run with openroad, once for each level: LEVEL=nufenen_pcg.
source flow/rules/manufacturing.tcl
source flow/antenna.tcl
set level $::env(LEVEL)
set views [expr {[info exists ::env(VIEW_ROOT)] ? $::env(VIEW_ROOT) : "build/handoff"}]
set lef [expr {[info exists ::env(VIEW_LEF)] ? $::env(VIEW_LEF) : "$views/$level/$level.lef"}]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set failed 0

proc need {file} {
    if {![file exists $file]} {
        puts "FAIL  $file is missing"
        exit 1
    }
    return $file
}

proc result {ok item text} {
    global failed level
    if {!$ok} {
        set failed 1
    }
    puts [format "%s  %s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $level $item $text]
}

# ABSTRACT
suppress_message ODB 227
read_lef [need $kit/sg13g2_stdcell/lef/sg13g2_tech.lef]
read_lef [need $lef]
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
    puts "FAIL  $lef has no macro $level"
    exit 1
}
set antenna [read_antenna_areas [list $lef]]

# FINAL DATABASE
proc open_block {file} {
    set db [odb::dbDatabase_create]
    odb::read_db $db [need $file]
    return [[$db getChip] getBlock]
}
set block [open_block build/$level/9_final.odb]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set x0 [$die xMin]
set y0 [$die yMin]
set lef_units [[ord::get_db_tech] getDbUnitsPerMicron]
if {$lef_units != $units} {
    puts "FAIL  $lef in $lef_units units a micron, the database in $units"
    exit 1
}

result [expr {[$master getWidth] == [$die dx] && [$master getHeight] == [$die dy]}] size \
    [format "%.3f x %.3f um, database %.3f x %.3f um" [expr {[$master getWidth] / double($units)}] \
        [expr {[$master getHeight] / double($units)}] [expr {[$die dx] / double($units)}] [expr {[$die dy] / double($units)}]]

# SHAPE SETS
# Shapes are gathered a layer at a time as rectangle lists and merged once.
set routing_layers {}
foreach layer [[$block getTech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend routing_layers [$layer getName]
    }
}
array set drawn {}
proc draw {layer x0 y0 x1 y1} {
    global drawn
    lappend drawn($layer) [list $x0 $y0 $x1 $y1]
}

proc merge {boxes} {
    set sets {}
    foreach box $boxes {
        lappend sets [odb::newSetFromRect {*}$box]
    }
    if {[llength $sets] == 0} {
        return [odb::newSetFromRect 0 0 0 0]
    }
    return [odb::orSets $sets]
}

proc area {set} {
    set total 0.0
    foreach rect [odb::getRectangles $set] {
        set total [expr {$total + double([$rect dx]) * [$rect dy]}]
    }
    return $total
}

proc first_rect {set} {
    set rect [lindex [odb::getRectangles $set] 0]
    if {$rect eq ""} {
        return ""
    }
    global units
    return [format "(%.3f, %.3f) to (%.3f, %.3f)" [expr {[$rect xMin] / double($units)}] [expr {[$rect yMin] / double($units)}] \
        [expr {[$rect xMax] / double($units)}] [expr {[$rect yMax] / double($units)}]]
}

# Orientations of placed masters: the master's box is turned about its
# origin and then moved so that the turned outline sits on the instance's box.
proc turn {box orient} {
    lassign $box a0 b0 a1 b1
    switch -- $orient {
        R0 { set corners [list $a0 $b0 $a1 $b1] }
        R90 { set corners [list [expr {-$b0}] $a0 [expr {-$b1}] $a1] }
        R180 { set corners [list [expr {-$a0}] [expr {-$b0}] [expr {-$a1}] [expr {-$b1}]] }
        R270 { set corners [list $b0 [expr {-$a0}] $b1 [expr {-$a1}]] }
        MY { set corners [list [expr {-$a0}] $b0 [expr {-$a1}] $b1] }
        MX { set corners [list $a0 [expr {-$b0}] $a1 [expr {-$b1}]] }
        MXR90 { set corners [list $b0 $a0 $b1 $a1] }
        MYR90 { set corners [list [expr {-$b0}] [expr {-$a0}] [expr {-$b1}] [expr {-$a1}]] }
    }
    lassign $corners c0 d0 c1 d1
    return [list [expr {min($c0, $c1)}] [expr {min($d0, $d1)}] [expr {max($c0, $c1)}] [expr {max($d0, $d1)}]]
}

proc place_box {box orient width height dx dy} {
    lassign [turn [list 0 0 $width $height] $orient] ox oy
    lassign [turn $box $orient] c0 d0 c1 d1
    return [list [expr {$c0 - $ox + $dx}] [expr {$d0 - $oy + $dy}] [expr {$c1 - $ox + $dx}] [expr {$d1 - $oy + $dy}]]
}

proc via_boxes {via dx dy} {
    global routing_layers
    set boxes {}
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getName] in $routing_layers} {
            lappend boxes [list [$layer getName] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
                [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
        }
    }
    return $boxes
}

array set master_shapes {}
proc shapes_of_master {master} {
    global master_shapes routing_layers
    set name [$master getName]
    if {![info exists master_shapes($name)]} {
        set shapes {}
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    set layer [$box getTechLayer]
                    if {$layer ne "NULL" && [$layer getName] in $routing_layers} {
                        lappend shapes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    }
                }
            }
        }
        foreach box [$master getObstructions] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getName] in $routing_layers} {
                lappend shapes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        set master_shapes($name) $shapes
    }
    return $master_shapes($name)
}

# Every shape a block draws, moved by dx dy. Instances of the masters in
# skip are left to the caller.
proc collect {block dx dy skip} {
    set path_itr [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            $path_itr begin $wire
            while {[$path_itr getNextPath $path]} {
                while {[$path_itr getNextShape $path_shape]} {
                    set shape [$path_shape cget -shape]
                    if {[$shape isVia]} {
                        set via [$shape getTechVia]
                        if {$via eq "NULL"} {
                            set via [$shape getVia]
                        }
                        set bbox [$via getBBox]
                        foreach item [via_boxes $via [expr {[$shape xMin] - [$bbox xMin] + $dx}] \
                            [expr {[$shape yMin] - [$bbox yMin] + $dy}]] {
                            draw {*}$item
                        }
                    } else {
                        draw [[$shape getTechLayer] getName] [expr {[$shape xMin] + $dx}] [expr {[$shape yMin] + $dy}] \
                            [expr {[$shape xMax] + $dx}] [expr {[$shape yMax] + $dy}]
                    }
                }
            }
        }
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia]} {
                    set via [$sbox getTechVia]
                    if {$via eq "NULL"} {
                        set via [$sbox getBlockVia]
                    }
                    set bbox [$via getBBox]
                    foreach item [via_boxes $via [expr {[$sbox xMin] - [$bbox xMin] + $dx}] \
                        [expr {[$sbox yMin] - [$bbox yMin] + $dy}]] {
                        draw {*}$item
                    }
                } else {
                    draw [[$sbox getTechLayer] getName] [expr {[$sbox xMin] + $dx}] [expr {[$sbox yMin] + $dy}] \
                        [expr {[$sbox xMax] + $dx}] [expr {[$sbox yMax] + $dy}]
                }
            }
        }
    }
    foreach inst [$block getInsts] {
        set inst_master [$inst getMaster]
        if {[$inst_master getName] in $skip} {
            continue
        }
        lassign [$inst getOrigin] ox oy
        set box [$inst getBBox]
        foreach shape [shapes_of_master $inst_master] {
            lassign $shape layer a0 b0 a1 b1
            draw $layer {*}[place_box [list $a0 $b0 $a1 $b1] [$inst getOrient] [$inst_master getWidth] \
                [$inst_master getHeight] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}]]
        }
    }
    foreach fill [$block getFills] {
        set rect [$fill getRect]
        draw [[$fill getTechLayer] getName] [expr {[$rect xMin] + $dx}] [expr {[$rect yMin] + $dy}] \
            [expr {[$rect xMax] + $dx}] [expr {[$rect yMax] + $dy}]
    }
}

# MEMORY FOOTPRINTS
set memories {}
proc memories_of {block dx dy} {
    set found {}
    foreach inst [$block getInsts] {
        if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
            set box [$inst getBBox]
            lappend found [list [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] [expr {[$box xMax] + $dx}] \
                [expr {[$box yMax] + $dy}]]
        }
    }
    return $found
}

# LEVEL SHAPES
# The top's lanes are drawn as in the lane's own final database.
set children {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] && [file exists build/$name/9_final.odb]} {
        lappend children $inst
    }
}
set child_names [lsort -unique [lmap inst $children {[$inst getMaster] getName}]]
set started [clock seconds]
collect $block [expr {-$x0}] [expr {-$y0}] $child_names
lappend memories {*}[memories_of $block [expr {-$x0}] [expr {-$y0}]]
foreach name $child_names {
    set child_block [open_block build/$name/9_final.odb]
    foreach inst $children {
        if {[[$inst getMaster] getName] ne $name} {
            continue
        }
        if {[$inst getOrient] ne "R0"} {
            result 0 "lane $name" "[$inst getName] is placed [$inst getOrient], only R0 is handled"
            continue
        }
        set box [$inst getBBox]
        set dx [expr {[$box xMin] - $x0 - [[$child_block getDieArea] xMin]}]
        set dy [expr {[$box yMin] - $y0 - [[$child_block getDieArea] yMin]}]
        collect $child_block $dx $dy {}
        lappend memories {*}[memories_of $child_block $dx $dy]
    }
}
set shape_count 0
foreach layer [array names drawn] {
    incr shape_count [llength $drawn($layer)]
}
puts "handoff_abstract_check: $shape_count shapes on [lsort [array names drawn]], [llength $memories] memories, [expr {[clock seconds] - $started}] s"
if {$shape_count == 0} {
    result 0 shapes "no shape read from build/$level/9_final.odb"
}

# ABSTRACT SHAPES
array set obstruction {}
foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL"} {
        result 0 obstructions "an obstruction without a layer"
        continue
    }
    lappend obstruction([$layer getName]) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
array set pin_shape {}
array set lef_pins {}
foreach mterm [$master getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set item [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            lappend shapes $item
            lappend pin_shape([lindex $item 0]) [lrange $item 1 end]
        }
    }
    set lef_pins([$mterm getName]) [list [$mterm getIoType] [$mterm getSigType] [lsort $shapes]]
}

# PINS
set signal_pins 0
set mismatches {}
set supply_nets {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![info exists lef_pins($name)]} {
        lappend mismatches "$name missing"
        continue
    }
    lassign $lef_pins($name) direction use shapes
    if {$direction ne [$bterm getIoType]} {
        lappend mismatches "$name is $direction, database [$bterm getIoType]"
    }
    if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supply_nets [list $name [$bterm getNet]]
        continue
    }
    set geometry {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend geometry [list [[$box getTechLayer] getName] [expr {[$box xMin] - $x0}] [expr {[$box yMin] - $y0}] \
                [expr {[$box xMax] - $x0}] [expr {[$box yMax] - $y0}]]
        }
    }
    if {[lsort $geometry] ne $shapes} {
        lappend mismatches "$name shapes [lsort $geometry] against [lindex $shapes 0]"
    }
    incr signal_pins
}
foreach name [array names lef_pins] {
    if {[$block findBTerm $name] eq "NULL"} {
        lappend mismatches "$name not in the database"
    }
}
result [expr {[llength $mismatches] == 0 && $signal_pins > 0}] "signal pins" \
    "$signal_pins pins against the database, [llength $mismatches] differ[expr {[llength $mismatches] ? ", first: [lindex $mismatches 0]" : ""}]"

# Supply pins are the TopMetal1 straps of their net.
foreach item $supply_nets {
    lassign $item name net
    set straps {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "TopMetal1"} {
                lappend straps [list [expr {[$sbox xMin] - $x0}] [expr {[$sbox yMin] - $y0}] \
                    [expr {[$sbox xMax] - $x0}] [expr {[$sbox yMax] - $y0}]]
            }
        }
    }
    foreach bpin [[$block findBTerm $name] getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] eq "TopMetal1"} {
                lappend straps [list [expr {[$box xMin] - $x0}] [expr {[$box yMin] - $y0}] \
                    [expr {[$box xMax] - $x0}] [expr {[$box yMax] - $y0}]]
            }
        }
    }
    set pins {}
    set other 0
    foreach shape [lindex $lef_pins($name) 2] {
        if {[lindex $shape 0] eq "TopMetal1"} {
            lappend pins [lrange $shape 1 end]
        } else {
            incr other
        }
    }
    set database [merge $straps]
    set view [merge $pins]
    set differ [expr {[area [odb::subtractSet $database $view]] + [area [odb::subtractSet $view $database]]}]
    result [expr {$differ == 0 && $other == 0 && [llength $pins] > 0}] "supply pin $name" \
        [format "%d straps, %.3f um2 differ from the net's TopMetal1, %d shapes on other layers" [llength $pins] \
            [expr {$differ / double($units) / $units}] $other]
}

# OBSTRUCTIONS
# Every shape the level draws lies under an obstruction or one of its own pins.
foreach layer $routing_layers {
    if {![info exists drawn($layer)]} {
        continue
    }
    set shapes [merge $drawn($layer)]
    set cover [merge [concat [expr {[info exists obstruction($layer)] ? $obstruction($layer) : {}}] \
        [expr {[info exists pin_shape($layer)] ? $pin_shape($layer) : {}}]]]
    set open [odb::subtractSet $shapes $cover]
    set uncovered [area $open]
    result [expr {$uncovered == 0}] "covered $layer" [format "%d shapes, %.3f um2 outside the obstructions and pins%s" \
        [llength $drawn($layer)] [expr {$uncovered / double($units) / $units}] \
        [expr {$uncovered > 0 ? ", first [first_rect $open]" : ""}]]
}

# RESERVED TRACKS
# A track is open over its clearance (half its width and the spacing on each
# side) along the whole outline, except over a memory that comes within that
# clearance. Beside wide metal the kit's spacing table asks more than the
# rule's spacing, so the track is also closed where a memory's own wide
# shape runs along it within half its width and that larger spacing (the
# banks' Metal4 stripes that reach their east and west edges, 0.24 um).
set pitch [expr {round($rules_reserved_pitch * $units)}]
set offset [expr {round($rules_reserved_offset * $units)}]
set clearance [expr {round(($rules_reserved_width / 2.0 + $rules_reserved_spacing) * $units)}]
set reserved_metal [[ord::get_db_tech] findLayer $rules_reserved_layer]
set wide {}
foreach box [expr {[info exists drawn($rules_reserved_layer)] ? $drawn($rules_reserved_layer) : {}}] {
    lassign $box x0 y0 x1 y1
    set inside 0
    foreach memory $memories {
        lassign $memory m0 n0 m1 n1
        if {$x0 >= $m0 && $x1 <= $m1 && $y0 >= $n0 && $y1 <= $n1} {
            set inside 1
        }
    }
    set spacing [$reserved_metal findV55Spacing [expr {min($x1 - $x0, $y1 - $y0)}] [expr {$y1 - $y0}]]
    if {$inside && $spacing > round($rules_reserved_spacing * $units)} {
        lappend wide [list $x0 $y0 $x1 $y1 [expr {round($rules_reserved_width / 2.0 * $units) + $spacing}]]
    }
}
set metal4 [merge [expr {[info exists obstruction($rules_reserved_layer)] ? $obstruction($rules_reserved_layer) : {}}]]
set tracks 0
set closed_tracks {}
set expected_length 0
for {set center $offset} {$center + $clearance <= [$die dx]} {incr center $pitch} {
    if {$center - $clearance < 0} {
        continue
    }
    incr tracks
    set spans {}
    foreach memory $memories {
        lassign $memory m0 n0 m1 n1
        if {$m0 - $clearance < $center && $center < $m1 + $clearance} {
            lappend spans [list $n0 $n1]
        }
    }
    foreach shape $wide {
        lassign $shape m0 n0 m1 n1 reach
        if {$m0 - $reach < $center && $center < $m1 + $reach} {
            lappend spans [list $n0 $n1]
        }
    }
    set y 0
    set windows {}
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span low high
        if {$low > $y} {
            lappend windows [list [expr {$center - $clearance}] $y [expr {$center + $clearance}] $low]
        }
        set y [expr {max($y, $high)}]
    }
    if {$y < [$die dy]} {
        lappend windows [list [expr {$center - $clearance}] $y [expr {$center + $clearance}] [$die dy]]
    }
    foreach window $windows {
        incr expected_length [expr {[lindex $window 3] - [lindex $window 1]}]
    }
    set overlap [odb::andSet $metal4 [merge $windows]]
    if {[llength $windows] > 0 && [area $overlap] > 0} {
        lappend closed_tracks "[format "%.2f" [expr {$center / double($units)}]] ([first_rect $overlap])"
    }
}
result [expr {$tracks > 0 && [llength $closed_tracks] == 0}] "reserved tracks" \
    [format "%d tracks, %.1f um expected open, %d obstructed where open%s" $tracks [expr {$expected_length / double($units)}] \
        [llength $closed_tracks] [expr {[llength $closed_tracks] ? ", at x [join [lrange $closed_tracks 0 3] {, }] um" : ""}]]

# TOPMETAL2
set count [expr {([info exists obstruction(TopMetal2)] ? [llength $obstruction(TopMetal2)] : 0) + \
    ([info exists pin_shape(TopMetal2)] ? [llength $pin_shape(TopMetal2)] : 0)}]
result [expr {$count == 0}] TopMetal2 "$count shapes in the abstract"

# KEEP-OUT
# The top's keep-out is the 558.40 um square at its north-east corner
# (integration notes, Outline and placement). The lane has none.
if {$level eq "nufenen_pcg"} {
    set side [expr {round(558.40 * $units)}]
    set keepout [odb::newSetFromRect [expr {[$die dx] - $side}] [expr {[$die dy] - $side}] [$die dx] [$die dy]]
    set inside 0
    set first ""
    foreach name [lsort -unique [concat [array names obstruction] [array names pin_shape]]] {
        set boxes [concat [expr {[info exists obstruction($name)] ? $obstruction($name) : {}}] \
            [expr {[info exists pin_shape($name)] ? $pin_shape($name) : {}}]]
        set overlap [odb::andSet [merge $boxes] $keepout]
        set found [area $overlap]
        if {$found > 0 && $first eq ""} {
            set first "$name [first_rect $overlap]"
        }
        set inside [expr {$inside + $found}]
    }
    result [expr {$inside == 0}] keep-out [format "%.3f um2 of the abstract inside%s" [expr {$inside / double($units) / $units}] \
        [expr {$first ne "" ? ", first on $first" : ""}]]
}

# ANTENNA AREAS
set missing {}
set carried 0
foreach name [lsort -dictionary [array names lef_pins]] {
    lassign $lef_pins($name) direction use shapes
    if {$use in {POWER GROUND}} {
        continue
    }
    set kind [expr {$direction eq "OUTPUT" ? "diff" : "gate"}]
    if {[dict exists $antenna [list $level $name $kind]]} {
        incr carried
    } else {
        lappend missing $name
    }
}
result [expr {[llength $missing] == 0 && $carried > 0}] "antenna areas" \
    "$carried signal pins carry theirs, [llength $missing] do not[expr {[llength $missing] ? ", first [lindex $missing 0]" : ""}]"

exit $failed
