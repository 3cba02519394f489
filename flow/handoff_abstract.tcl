source flow/lib.tcl
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "pcg_lane"}]
set out [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "build/$level"}]
set started [clock milliseconds]
read_db build/$level/$::env(STAGE).odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set strap_layer TopMetal1
set chip_layer TopMetal2
set supply_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        lappend supply_nets [$net getName]
    }
}

# KEEP-OUT
# A region that the level obstructs on every routing layer belongs to the chip.
set routing_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend routing_layers [$layer getName]
    }
}
array set blocked_layers {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    lappend blocked_layers([list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]) [[$box getTechLayer] getName]
}
set keepouts {}
foreach {box layers} [array get blocked_layers] {
    if {[llength [lsort -unique $layers]] == [llength $routing_layers]} {
        lappend keepouts $box
    }
}

# SHAPES
proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc place_box {box orient x y} {
    lassign $box x0 y0 x1 y1
    switch -- $orient {
        R0 { set corners [list $x0 $y0 $x1 $y1] }
        R90 { set corners [list [expr {-$y0}] $x0 [expr {-$y1}] $x1] }
        R180 { set corners [list [expr {-$x0}] [expr {-$y0}] [expr {-$x1}] [expr {-$y1}]] }
        R270 { set corners [list $y0 [expr {-$x0}] $y1 [expr {-$x1}]] }
        MY { set corners [list [expr {-$x0}] $y0 [expr {-$x1}] $y1] }
        MX { set corners [list $x0 [expr {-$y0}] $x1 [expr {-$y1}]] }
        MXR90 { set corners [list $y0 $x0 $y1 $x1] }
        MYR90 { set corners [list [expr {-$y0}] [expr {-$x0}] [expr {-$y1}] [expr {-$x1}]] }
    }
    lassign $corners ax ay bx by
    return [list [expr {min($ax, $bx) + $x}] [expr {min($ay, $by) + $y}] \
        [expr {max($ax, $bx) + $x}] [expr {max($ay, $by) + $y}]]
}

proc via_shapes {via x y} {
    set shapes {}
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
            lappend shapes [list [$layer getName] \
                [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]]
        }
    }
    return $shapes
}

# Masters with no shape on Metal4 or above are taken by their outline. A
# memory's Metal4 is taken as its whole outline too, so that no reserved
# track opens between its supply stripes.
set detail_layers [list $rules_reserved_layer $strap_layer $chip_layer]
proc master_shapes {master} {
    global master_cache detail_layers rules_reserved_layer
    set name [$master getName]
    if {![info exists master_cache($name)]} {
        set shapes {}
        set layers {}
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    set layer [$box getTechLayer]
                    if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
                        lappend shapes [list [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [$mterm getName]]
                        lappend layers [$layer getName]
                    }
                }
            }
        }
        foreach box [$master getObstructions] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
                lappend shapes [list [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ""]
                lappend layers [$layer getName]
            }
        }
        set layers [lsort -unique $layers]
        if {$rules_reserved_layer in $layers && [$master isBlock]} {
            set shapes [linsert $shapes 0 [list $rules_reserved_layer [list 0 0 [$master getWidth] [$master getHeight]] "" footprint]]
        }
        set detailed 0
        foreach layer $layers {
            if {$layer in $detail_layers} {
                set detailed 1
            }
        }
        set master_cache($name) [list $detailed $layers $shapes]
    }
    return $master_cache($name)
}

proc collect_block {block sink children} {
    # Wires
    set itr [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    foreach net [$block getNets] {
        set name [$net getName]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            $itr begin $wire
            while {[$itr getNextPath $path]} {
                while {[$itr getNextShape $path_shape]} {
                    set shape [$path_shape cget -shape]
                    if {[$shape isVia]} {
                        set via [$shape getTechVia]
                        if {$via eq "NULL"} {
                            set via [$shape getVia]
                        }
                        set bbox [$via getBBox]
                        foreach item [via_shapes $via [expr {[$shape xMin] - [$bbox xMin]}] [expr {[$shape yMin] - [$bbox yMin]}]] {
                            $sink {*}$item $name $name
                        }
                    } else {
                        $sink [[$shape getTechLayer] getName] \
                            [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] $name $name
                    }
                }
            }
        }
        # Special wires
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia]} {
                    set via [$sbox getTechVia]
                    if {$via eq "NULL"} {
                        set via [$sbox getBlockVia]
                    }
                    set bbox [$via getBBox]
                    foreach item [via_shapes $via [expr {[$sbox xMin] - [$bbox xMin]}] [expr {[$sbox yMin] - [$bbox yMin]}]] {
                        $sink {*}$item $name $name
                    }
                } else {
                    $sink [[$sbox getTechLayer] getName] \
                        [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] $name $name
                }
            }
        }
    }

    # Pins
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        set name [expr {$net eq "NULL" ? "" : [$net getName]}]
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                $sink [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
                    $name "pin [$bterm getName]"
            }
        }
    }

    # Instances
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getName] in $children} {
            continue
        }
        lassign [master_shapes $master] detailed layers shapes
        set box [$inst getBBox]
        if {!$detailed} {
            foreach layer $layers {
                $sink $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] "" [$inst getName]
            }
            continue
        }
        set orient [$inst getOrient]
        lassign [$inst getOrigin] x y
        if {[place_box [list 0 0 [$master getWidth] [$master getHeight]] $orient $x $y] ne
            [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
            error "handoff_abstract: [$inst getName] ($orient) is not placed as its outline says"
        }
        foreach shape $shapes {
            lassign $shape layer master_box mterm footprint
            if {$footprint ne ""} {
                $sink $layer [place_box $master_box $orient $x $y] "" "[$inst getName] outline" $footprint
                continue
            }
            set net ""
            if {$mterm ne ""} {
                set iterm [$inst findITerm $mterm]
                if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                    set net [[$iterm getNet] getName]
                }
            }
            $sink $layer [place_box $master_box $orient $x $y] $net [$inst getName]
        }
    }

    # Fill
    foreach fill [$block getFills] {
        set rect [$fill getRect]
        $sink [[$fill getTechLayer] getName] [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] "" fill
    }
}

# A track keeps half its wire width and the kit's spacing clear of each
# shape. Beside wide metal (the banks' supply stripes) the kit asks more than
# the rule's 0.21 um. A memory's outline keeps the rule's spacing alone.
set reserved_metal [$tech findLayer $rules_reserved_layer]
set wire_width [dbu $rules_reserved_width]
set half_width [expr {$wire_width / 2}]
set rule_spacing [dbu $rules_reserved_spacing]
proc record {layer box net owner {footprint ""}} {
    global used metal4 straps strap_wires stray keepouts chip_shapes supply_nets
    global rules_reserved_layer strap_layer chip_layer reserved_metal wire_width half_width rule_spacing
    set used($layer) 1
    foreach keepout $keepouts {
        if {[overlaps $box $keepout]} {
            lappend stray [list $layer $box $owner]
        }
    }
    if {$layer eq $rules_reserved_layer} {
        lassign $box x0 y0 x1 y1
        set spacing $rule_spacing
        if {$footprint eq ""} {
            set width [expr {max($wire_width, min($x1 - $x0, $y1 - $y0))}]
            set spacing [expr {max($spacing, [$reserved_metal findV55Spacing $width [expr {$y1 - $y0}]])}]
        }
        lappend metal4 [list $x0 $y0 $x1 $y1 [expr {$half_width + $spacing}]]
    } elseif {$layer eq $strap_layer} {
        if {$net in $supply_nets} {
            lappend straps($net) $box
        } else {
            lappend strap_wires $box
        }
    } elseif {$layer eq $chip_layer} {
        lappend chip_shapes [list $box $owner]
    }
}

# CHILD SHAPES
proc keep_child {layer box net owner {footprint ""}} {
    global child_shapes child_extent child_supply detail_layers
    if {$layer in $detail_layers} {
        lappend child_shapes [list $layer $box [expr {[dict exists $child_supply $net] ? [dict get $child_supply $net] : ""}] \
            $owner $footprint]
    } elseif {[info exists child_extent($layer)]} {
        lassign $child_extent($layer) x0 y0 x1 y1
        lassign $box a0 b0 a1 b1
        set child_extent($layer) [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]]
    } else {
        set child_extent($layer) $box
    }
}

array set used {}
array set straps {}
set metal4 {}
set strap_wires {}
set stray {}
set chip_shapes {}

# HARDENED CHILDREN
# The parent's flow sees a child through an abstract that blocks Metal4
# over its whole outline, so its reserved tracks are taken from the child's
# own final database instead.
set children {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] && [file exists build/$name/9_final.odb] && $name ni $children} {
        lappend children $name
    }
}
foreach child $children {
    set child_db [odb::dbDatabase_create]
    odb::read_db $child_db build/$child/9_final.odb
    set child_block [[$child_db getChip] getBlock]
    set master [[ord::get_db] findMaster $child]
    set child_die [$child_block getDieArea]
    if {[$child_die dx] != [$master getWidth] || [$child_die dy] != [$master getHeight]} {
        error "handoff_abstract: build/$child/9_final.odb is not the size of the $child that $level places"
    }
    # Pins against the placed view
    set child_supply {}
    foreach bterm [$child_block getBTerms] {
        set geometry {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend geometry [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        if {[$bterm getSigType] in {POWER GROUND}} {
            dict set child_supply [[$bterm getNet] getName] [$bterm getName]
            continue
        }
        set mterm [$master findMTerm [$bterm getName]]
        set view {}
        if {$mterm ne "NULL"} {
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    lappend view [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
        if {[lsort $geometry] ne [lsort $view]} {
            error "handoff_abstract: pin [$bterm getName] of build/$child/9_final.odb differs from the $child that $level places"
        }
    }
    set child_shapes {}
    array unset child_extent
    collect_block $child_block keep_child {}

    # Placed copies
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $child} {
            continue
        }
        set orient [$inst getOrient]
        lassign [$inst getOrigin] x y
        set net_of {}
        foreach name [dict values $child_supply] {
            set iterm [$inst findITerm $name]
            dict set net_of $name [expr {$iterm ne "NULL" && [$iterm getNet] ne "NULL" ? [[$iterm getNet] getName] : ""}]
        }
        foreach shape $child_shapes {
            lassign $shape layer box net owner footprint
            record $layer [place_box $box $orient $x $y] [expr {$net eq "" ? "" : [dict get $net_of $net]}] \
                "[$inst getName]/$owner" $footprint
        }
        foreach {layer box} [array get child_extent] {
            record $layer [place_box $box $orient $x $y] "" "[$inst getName] extent"
        }
    }
    puts "handoff_abstract: $child from build/$child/9_final.odb, [llength $child_shapes] shapes on $detail_layers"
}

# LEVEL SHAPES
collect_block $block record $children
puts "handoff_abstract: [llength $metal4] shapes on $rules_reserved_layer, [llength $strap_wires] signal shapes on $strap_layer"

if {[llength $chip_shapes] > 0} {
    error "handoff_abstract: $level has [llength $chip_shapes] shapes on $chip_layer, first [lindex $chip_shapes 0]"
}
foreach item $stray {
    lassign $item layer box owner
    puts [format "handoff_abstract: %s has %s at (%.3f, %.3f) to (%.3f, %.3f) in the keep-out" $owner $layer \
        [microns [lindex $box 0]] [microns [lindex $box 1]] [microns [lindex $box 2]] [microns [lindex $box 3]]]
}

# LAYER OBSTRUCTIONS
proc cut_out {box hole} {
    if {![overlaps $box $hole]} {
        return [list $box]
    }
    lassign $box x0 y0 x1 y1
    lassign $hole hx0 hy0 hx1 hy1
    set pieces {}
    if {$x0 < $hx0} {
        lappend pieces [list $x0 $y0 $hx0 $y1]
    }
    if {$hx1 < $x1} {
        lappend pieces [list $hx1 $y0 $x1 $y1]
    }
    set mx0 [expr {max($x0, $hx0)}]
    set mx1 [expr {min($x1, $hx1)}]
    if {$y0 < $hy0} {
        lappend pieces [list $mx0 $y0 $mx1 $hy0]
    }
    if {$hy1 < $y1} {
        lappend pieces [list $mx0 $hy1 $mx1 $y1]
    }
    return $pieces
}

proc in_region {boxes} {
    global keepouts
    foreach keepout $keepouts {
        set pieces {}
        foreach box $boxes {
            lappend pieces {*}[cut_out $box $keepout]
        }
        set boxes $pieces
    }
    return $boxes
}

array set obstructions {}
foreach layer [array names used] {
    if {$layer ni [list $rules_reserved_layer $strap_layer $chip_layer]} {
        set obstructions($layer) [in_region [list $outline]]
    }
}

# RESERVED TRACKS
set pitch [dbu $rules_reserved_pitch]
set offset [dbu $rules_reserved_offset]
set keep [expr {$half_width + $rule_spacing}]
lassign $outline die_x0 die_y0 die_x1 die_y1
set first_track [expr {-((-($die_x0 - $offset)) / $pitch)}]
set last_track [expr {($die_x1 - $offset) / $pitch}]
# Closed spans
array set closed {}
foreach box $metal4 {
    lassign $box x0 y0 x1 y1 clearance
    set low [expr {max($first_track, ($x0 - $clearance - $offset) / $pitch + 1)}]
    set high [expr {min($last_track, -((-($x1 + $clearance - $offset)) / $pitch) - 1)}]
    for {set track $low} {$track <= $high} {incr track} {
        lappend closed($track) [list $y0 $y1]
    }
}

# Openings
set metal4_boxes {}
set open_spans 0
set open_length 0
set open_tracks 0
set left $die_x0
for {set track $first_track} {$track <= $last_track} {incr track} {
    set center [expr {$offset + $track * $pitch}]
    set x0 [expr {max($die_x0, $center - $keep)}]
    set x1 [expr {min($die_x1, $center + $keep)}]
    if {$x0 > $left} {
        lappend metal4_boxes [list $left $die_y0 $x0 $die_y1]
    }
    set left $x1
    set spans {}
    if {[info exists closed($track)]} {
        foreach span [lsort -integer -index 0 $closed($track)] {
            lassign $span low high
            if {[llength $spans] > 0 && $low <= [lindex $spans end 1]} {
                lset spans end 1 [expr {max($high, [lindex $spans end 1])}]
            } else {
                lappend spans [list $low $high]
            }
        }
    }
    set y $die_y0
    set opened 0
    foreach span $spans {
        lassign $span low high
        set low [expr {max($low, $die_y0)}]
        set high [expr {min($high, $die_y1)}]
        if {$low > $y} {
            incr opened
            incr open_length [expr {$low - $y}]
        }
        if {$high > $low} {
            lappend metal4_boxes [list $x0 $low $x1 $high]
        }
        set y [expr {max($y, $high)}]
    }
    if {$y < $die_y1} {
        incr opened
        incr open_length [expr {$die_y1 - $y}]
    }
    incr open_spans $opened
    if {$opened > 0} {
        incr open_tracks
    }
}
if {$left < $die_x1} {
    lappend metal4_boxes [list $left $die_y0 $die_x1 $die_y1]
}
if {[info exists used($rules_reserved_layer)]} {
    set obstructions($rules_reserved_layer) [in_region $metal4_boxes]
}
puts [format "handoff_abstract: %d of %d reserved tracks open, %d open spans, %.1f um open" \
    $open_tracks [expr {$last_track - $first_track + 1}] $open_spans [microns $open_length]]

# SUPPLY STRAPS AND TOPMETAL1 WIRES
proc merged {boxes} {
    set sets {}
    foreach box $boxes {
        lappend sets [odb::newSetFromRect {*}$box]
    }
    set rects {}
    foreach rect [odb::getRectangles [odb::orSets $sets]] {
        lappend rects [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    return [lsort -integer -index 0 $rects]
}

foreach net $supply_nets {
    set bterm [$block findBTerm $net]
    if {$bterm ne "NULL"} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] eq $strap_layer} {
                    lappend straps($net) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
}
if {[llength $strap_wires] > 0} {
    set obstructions($strap_layer) [merged $strap_wires]
}

# Keep-out shapes
foreach item $stray {
    lassign $item layer box owner
    lappend obstructions($layer) $box
}

# ANTENNA AREAS
# A lane pin on a net of the top counts with the figure of the lane abstract
# that the top was built against.
source flow/antenna.tcl
set antenna_lefs [list $stdcell_lef]
foreach name $sram_names {
    lappend antenna_lefs $kit/sg13g2_sram/lef/${name}.lef
}
set child_dir [expr {[info exists ::env(CHILD_ABSTRACT_DIR)] ? $::env(CHILD_ABSTRACT_DIR) : "build"}]
foreach child $children {
    lappend antenna_lefs $child_dir/$child/$child.lef
}
set antenna_areas [read_antenna_areas $antenna_lefs]

# LEF
set units [$block getDbUnitsPerMicron]
set digits [expr {int(ceil(log10($units)))}]
proc um {value} {
    global units digits
    return [format "%.${digits}f" [expr {$value / double($units)}]]
}
proc rect_line {box} {
    global die_x0 die_y0
    lassign $box x0 y0 x1 y1
    return "        RECT [um [expr {$x0 - $die_x0}]] [um [expr {$y0 - $die_y0}]] [um [expr {$x1 - $die_x0}]] [um [expr {$y1 - $die_y0}]] ;"
}

set lines {}
lappend lines "VERSION 5.8 ;" {BUSBITCHARS "[]" ;} {DIVIDERCHAR "/" ;} "UNITS" "  DATABASE MICRONS $units ;" "END UNITS" ""
lappend lines "MACRO $level" "  CLASS BLOCK ;" "  ORIGIN 0 0 ;" "  FOREIGN $level 0 0 ;" \
    "  SIZE [um [expr {$die_x1 - $die_x0}]] BY [um [expr {$die_y1 - $die_y0}]] ;"
# Pins
set pins 0
set bterms {}
foreach bterm [$block getBTerms] {
    lappend bterms [list [$bterm getName] $bterm]
}
foreach item [lsort -dictionary -index 0 $bterms] {
    lassign $item name bterm
    set direction [dict get {INPUT INPUT OUTPUT OUTPUT INOUT INOUT FEEDTHRU INOUT} [$bterm getIoType]]
    set use [$bterm getSigType]
    if {$use ni {SIGNAL ANALOG POWER GROUND CLOCK}} {
        set use SIGNAL
    }
    lappend lines "  PIN $name" "    DIRECTION $direction ;" "    USE $use ;"
    if {$use in {POWER GROUND}} {
        set net [$bterm getNet]
        if {$net eq "NULL" || ![info exists straps([$net getName])]} {
            error "handoff_abstract: supply pin $name has no shape on $strap_layer"
        }
        lappend lines "    PORT" "      LAYER $strap_layer ;"
        foreach box [merged $straps([$net getName])] {
            lappend lines [rect_line $box]
        }
        lappend lines "    END"
    } else {
        if {[llength [$bterm getBPins]] == 0} {
            error "handoff_abstract: pin $name has no shape"
        }
        lappend lines {*}[pin_antenna_lines $bterm $antenna_areas "    "]
        foreach bpin [$bterm getBPins] {
            lappend lines "    PORT"
            foreach box [$bpin getBoxes] {
                lappend lines "      LAYER [[$box getTechLayer] getName] ;" \
                    [rect_line [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
            }
            lappend lines "    END"
        }
    }
    lappend lines "  END $name"
    incr pins
}

# Obstructions
# Metal4 obstructions carry the reserved wire width as their design-rule
# width. A router would else take the strips between the tracks as wide
# metal, which needs 0.24 um of spacing, and close every opening.
lappend lines "  OBS"
set obstruction_count 0
foreach layer $routing_layers {
    if {![info exists obstructions($layer)]} {
        continue
    }
    if {$layer eq $rules_reserved_layer} {
        lappend lines "    LAYER $layer DESIGNRULEWIDTH [um [dbu $rules_reserved_width]] ;"
    } else {
        lappend lines "    LAYER $layer ;"
    }
    foreach box $obstructions($layer) {
        lappend lines [rect_line $box]
        incr obstruction_count
    }
}
lappend lines "  END" "END $level" "" "END LIBRARY" ""

file mkdir $out
set lef $out/$level.lef
set file [open $lef w]
puts -nonewline $file [join $lines \n]
close $file
puts [format "handoff_abstract: %s, %d pins, %d obstructions on %s, %d shapes in the keep-out, %.1f s" $lef $pins \
    $obstruction_count [lsort [array names obstructions]] [llength $stray] [expr {([clock milliseconds] - $started) / 1000.0}]]
