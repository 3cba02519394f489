# KIT VIEWS
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set stdcell_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set tech_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set sram_names {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

proc kit_liberty {corner} {
    global kit sram_names
    set files [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_${corner}.lib]
    set sram_corner [string map {m40C m55C} $corner]
    foreach name $sram_names {
        lappend files $kit/sg13g2_sram/lib/${name}_${sram_corner}.lib
    }
    return $files
}

# Both corners are loaded wherever timing is reported, so placement and
# repair see the slow setup and the fast hold of the specification.
proc read_kit {{extra_lefs {}} {extra_libs {}} {corners {slow fast}}} {
    global kit tech_lef stdcell_lef sram_names
    read_lef $tech_lef
    read_lef $stdcell_lef
    foreach name $sram_names {
        read_lef $kit/sg13g2_sram/lef/${name}.lef
    }
    foreach lef $extra_lefs {
        read_lef $lef
    }
    define_corners {*}$corners
    set conditions {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
    foreach corner $corners {
        foreach file [kit_liberty [dict get $conditions $corner]] {
            read_liberty -corner $corner $file
        }
    }
    foreach {corner file} $extra_libs {
        if {$corner in $corners} {
            read_liberty -corner $corner $file
        }
    }
}

# The top sees each lane through the lane's abstract and timing views.
proc read_level_kit {level {corners {slow fast}} {lane_views build/pcg_lane}} {
    if {$level eq "nufenen_pcg"} {
        read_kit build/pcg_lane/pcg_lane.lef \
            [list slow $lane_views/pcg_lane_slow.lib typ $lane_views/pcg_lane_typ.lib \
                fast $lane_views/pcg_lane_fast.lib] $corners
    } else {
        read_kit {} {} $corners
    }
}

proc set_kit_rc {} {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
}

# MANUFACTURING RULES
source flow/rules/manufacturing.tcl

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc reserved_track {x} {
    global rules_reserved_pitch rules_reserved_offset
    return [expr {([dbu $x] - [dbu $rules_reserved_offset]) % [dbu $rules_reserved_pitch] == 0}]
}

# The vertical layers have a pitch of 0.48 and the horizontal ones 0.42, so
# every layer below TopMetal1 gets both, from the origin, to meet the cells' grid.
proc make_kit_tracks {} {
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
    }
    make_tracks TopMetal1
}

# Each reserved track is blocked over its whole length, except where a macro
# owns the layer across the track's whole width. The lanes' east and west
# edges fall on reserved tracks, and a track that a lane covered by half was
# left open beside it (run T7).
proc reserve_spike_tracks {} {
    global rules_reserved_layer rules_reserved_pitch rules_reserved_offset rules_reserved_width
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $rules_reserved_layer]
    set die [$block getDieArea]
    set half [dbu [expr {$rules_reserved_width / 2.0}]]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros [$inst getBBox]
        }
    }
    set count 0
    set pitch [dbu $rules_reserved_pitch]
    for {set center [dbu $rules_reserved_offset]} {$center + $half <= [$die xMax]} {incr center $pitch} {
        if {$center - $half < [$die xMin]} {
            continue
        }
        set spans {}
        foreach box $macros {
            if {[$box xMin] <= $center - $half && [$box xMax] >= $center + $half} {
                lappend spans [list [$box yMin] [$box yMax]]
            }
        }
        set y [$die yMin]
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span low high
            if {$low > $y} {
                odb::dbObstruction_create $block $layer [expr {$center - $half}] $y [expr {$center + $half}] $low
                incr count
            }
            set y [expr {max($y, $high)}]
        }
        if {$y < [$die yMax]} {
            odb::dbObstruction_create $block $layer [expr {$center - $half}] $y [expr {$center + $half}] [$die yMax]
            incr count
        }
    }
    puts "reserve_spike_tracks: $count obstructions on $rules_reserved_layer"
}

proc lift_spike_tracks {} {
    global rules_reserved_layer rules_reserved_width
    set width [dbu $rules_reserved_width]
    foreach obstruction [[ord::get_db_block] getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq $rules_reserved_layer && [$box getDX] == $width} {
            odb::dbObstruction_destroy $obstruction
        }
    }
}

# Pins go on vertical tracks between x_from and x_to, spread evenly and
# never on a reserved track of their layer.
proc place_edge_pins {names edge x_from x_to {layer Metal4}} {
    global rules_reserved_layer
    set die [[ord::get_db_block] getDieArea]
    set tracks {}
    for {set track [expr {int(ceil($x_from / 0.48))}]} {$track * 0.48 <= $x_to} {incr track} {
        set x [expr {$track * 0.48}]
        if {$layer ne $rules_reserved_layer || ![reserved_track $x]} {
            lappend tracks $x
        }
    }
    set count [llength $names]
    if {$count > [llength $tracks]} {
        error "place_edge_pins: $count pins for [llength $tracks] tracks of $layer on the $edge edge"
    }
    set step [expr {[llength $tracks] / double($count)}]
    set y [expr {$edge eq "north" ? [microns [$die yMax]] - 0.4 : [microns [$die yMin]] + 0.4}]
    set index 0
    foreach name $names {
        set x [lindex $tracks [expr {int($index * $step + $step / 2)}]]
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size {0.20 0.80}
        incr index
    }
}

proc apply_padding {} {
    global rules_padded_masters rules_padding_sites
    set masters {}
    foreach name $rules_padded_masters {
        if {[[ord::get_db] findMaster $name] ne "NULL"} {
            lappend masters $name
        }
    }
    set_placement_padding -masters $masters -left $rules_padding_sites -right $rules_padding_sites
}

proc insts_of_master {name} {
    set insts {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $name} {
            lappend insts $inst
        }
    }
    return [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts]
}

# The pins of every macro, SRAM or lane, on nets of the given types, as
# triples of the macro's kind (sram or lane), the pin and its net.
proc macro_signal_pins {{types SIGNAL}} {
    set pins {}
    foreach macro [[ord::get_db_block] getInsts] {
        set master [$macro getMaster]
        if {![$master isBlock]} {
            continue
        }
        set kind [expr {[$master getName] eq "pcg_lane" ? "lane" : "sram"}]
        foreach iterm [$macro getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in $types} {
                lappend pins [list $kind $iterm $net]
            }
        }
    }
    return $pins
}

# A site for a cell of the master beside a macro's pin: 4 um outside the
# macro's edge nearest the pin, on the site and row grid, as the lower left
# corner in database units.
proc beside_pin {iterm master} {
    global rules_row_height
    set block [ord::get_db_block]
    set macro_box [[$iterm getInst] getBBox]
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set gap [dbu 4.0]
    set edges [list \
        [expr {$x - [$macro_box xMin]}] [list [expr {[$macro_box xMin] - $gap - [$master getWidth]}] $y] \
        [expr {[$macro_box xMax] - $x}] [list [expr {[$macro_box xMax] + $gap}] $y] \
        [expr {$y - [$macro_box yMin]}] [list $x [expr {[$macro_box yMin] - $gap - [$master getHeight]}]] \
        [expr {[$macro_box yMax] - $y}] [list $x [expr {[$macro_box yMax] + $gap}]]]
    set nearest ""
    foreach {distance point} $edges {
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
            lassign $point x y
        }
    }
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    set row [dbu $rules_row_height]
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y))}]
    set x [expr {[$core xMin] + (($x - [$core xMin]) / $site) * $site}]
    set y [expr {[$core yMin] + (($y - [$core yMin]) / $row) * $row}]
    return [list $x $y]
}

proc snap {value grid} {
    return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

# Rows are counted free where no macro or hard placement blockage touches
# them, so that utilization is taken over the sites that cells can use.
proc placeable_area {} {
    set block [ord::get_db_block]
    set blocked {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend blocked [$inst getBBox]
        }
    }
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            lappend blocked [$blockage getBBox]
        }
    }
    set area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set spans {}
        foreach other $blocked {
            if {[$other yMin] < [$box yMax] && [$other yMax] > [$box yMin]
                && [$other xMin] < [$box xMax] && [$other xMax] > [$box xMin]} {
                lappend spans [list [expr {max([$other xMin], [$box xMin])}] [expr {min([$other xMax], [$box xMax])}]]
            }
        }
        set free [expr {[$box xMax] - [$box xMin]}]
        set reach [$box xMin]
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span low high
            set low [expr {max($low, $reach)}]
            if {$high > $low} {
                set free [expr {$free - ($high - $low)}]
                set reach $high
            }
        }
        set area [expr {$area + [microns $free] * [microns [expr {[$box yMax] - [$box yMin]}]]}]
    }
    return $area
}

proc cell_area {} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        }
    }
    return $area
}

# Setup repair strings rebuffer cells in series on some paths, and legalizing
# such a chain costs up to 2 ns. Each rebuffer that drives only another one
# is removed and the paths are sized again without buffering. The list is
# checked before the call, since remove_buffers with no name strips every
# buffer, the clock tree's too.
proc remove_chained_rebuffers {stage parasitics} {
    set chained {}
    foreach inst [get_cells -quiet rebuffer*] {
        set driven [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
        set loads [get_pins -of_objects $driven -filter "direction == input"]
        if {[llength $loads] == 1 && [string match rebuffer* [get_name [get_cells -of_objects $loads]]]} {
            lappend chained [get_name $inst]
        }
    }
    puts "$stage: [llength $chained] chained rebuffers removed"
    if {[llength $chained] > 0} {
        # One buffer a call, the latest made first, on the parasitics given:
        # 80 in one call, 53 of them in one chain, stopped the lane's route
        # stage in the global router's net removal (run R11), and one a call
        # in that order passed. A name that matches no cell stops the run,
        # since remove_buffers would then strip every buffer.
        estimate_parasitics $parasitics
        foreach name [lsort -dictionary -decreasing $chained] {
            if {[get_cells -quiet $name] eq ""} {
                error "$stage: chained rebuffer $name not found"
            }
            remove_buffers $name
        }
        repair_design -max_wire_length 250
        repair_timing -setup -setup_margin 0.05 -skip_buffering
    }
}

# CLOCK TRUNKS
# A trunk net is one whose every load is a buffer, inverter or clock gate of
# the tree, the same nets that the rule check holds to the clock layers.
proc clock_trunk_nets {} {
    set block [ord::get_db_block]
    set pending {}
    foreach name {core_clk mgmt_clk} {
        set bterm [$block findBTerm $name]
        if {$bterm ne "NULL"} {
            lappend pending [$bterm getNet]
        }
    }
    set trunks {}
    array set seen {}
    while {[llength $pending] > 0} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {$net eq "NULL" || [info exists seen([$net getName])]} {
            continue
        }
        set seen([$net getName]) 1
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
                lappend loads $iterm
            }
        }
        set tree 1
        foreach iterm $loads {
            if {[regexp {^sg13g2_(buf|inv|lgcp|slgcp)_\d+$} [[[$iterm getInst] getMaster] getName]]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend pending [$output getNet]
                    }
                }
            } else {
                set tree 0
            }
        }
        if {[llength $loads] > 0 && $tree} {
            lappend trunks $net
        }
    }
    return $trunks
}

# Guides are kept as plain lists while their nets are set aside, because the
# router stops with DRT-0218 on a special net that still has guides.
proc take_guides {net} {
    set guides {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
            [$guide isCongested]]
    }
    $net clearGuides
    return $guides
}

proc give_guides {net guides} {
    global guide_count
    foreach guide $guides {
        lassign $guide layer via_layer x0 y0 x1 y1 congested
        set rect [odb::Rect guide_rect_[incr guide_count] $x0 $y0 $x1 $y1]
        odb::dbGuide_create $net $layer $via_layer $rect $congested
        rename $rect {}
    }
}

# A routed net is held by a special copy of its wire, which the router keeps
# as fixed wiring. Its own wire is left in place.
proc hold_wire {net} {
    set swire [odb::dbSWire_create $net ROUTED]
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $shape]} {
            set item [odb::dbWirePathShape_shape_get $shape]
            if {[$item isVia]} {
                lassign [$item getViaXY] x y
                set via [$item getTechVia]
                if {$via eq "NULL"} {
                    set via [$item getVia]
                }
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                odb::dbSBox_create $swire [$item getTechLayer] [$item xMin] [$item yMin] [$item xMax] [$item yMax] NONE
            }
        }
    }
    $net setSpecial
}

proc release_wire {net} {
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    $net clearSpecial
}

# TREE CELL SITES
# A tree pin that spans a single Metal4 track cannot take a straight via
# stack when that track is reserved (the clock gates' CLK and GCLK pins and
# the small inverters' inputs, whenever the cell stands on a multiple of
# 1.92 um). Such cells move one site aside and stay there while the other
# cells are legalized around them.
proc reserved_only {iterm} {
    global rules_reserved_pitch rules_reserved_offset
    set box [$iterm getBBox]
    set pitch [dbu 0.48]
    set first [expr {(([$box xMin] + $pitch - 1) / $pitch) * $pitch}]
    set free 0
    for {set x $first} {$x <= [$box xMax]} {incr x $pitch} {
        if {($x - [dbu $rules_reserved_offset]) % [dbu $rules_reserved_pitch] != 0} {
            incr free
        }
    }
    return [expr {$free == 0}]
}

proc snap_tree_cells {} {
    set block [ord::get_db_block]
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    set moved {}
    array set trunk {}
    foreach net [clock_trunk_nets] {
        set trunk([$net getName]) 1
    }
    foreach net [clock_trunk_nets] {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[lsearch -exact $moved $inst] >= 0 || ![reserved_only $iterm]} {
                continue
            }
            lassign [$inst getLocation] x y
            $inst setLocation [expr {$x + $site}] $y
            set blocked 0
            foreach other [$inst getITerms] {
                if {[$other getNet] ne "NULL" && [info exists trunk([[$other getNet] getName])] && [reserved_only $other]} {
                    set blocked 1
                }
            }
            if {$blocked} {
                $inst setLocation [expr {$x - $site}] $y
            }
            $inst setPlacementStatus FIRM
            lappend moved $inst
        }
    }
    detailed_placement -max_displacement {500 800}
    foreach inst $moved {
        $inst setPlacementStatus PLACED
    }
    check_placement
    puts "snap_tree_cells: [llength $moved] tree cells moved off single reserved tracks"
    return $moved
}


# DIODES AFTER DETAILED ROUTING
# repair_antennas sets its diodes beside the gates without the padding rule:
# in run R13 one abutted a flop of the lane, and the ECO stage's placement
# check then stopped on it (DPL-0033). The cells that a repair has added are
# legalized with the padding while every other cell is locked.
proc inst_names {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set names [$inst getName] 1
    }
    return $names
}

proc legalize_new_cells {known} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $known [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    apply_padding
    detailed_placement -max_displacement {100 40}
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement
}

# HOLD REPAIR
# Each pin that misses hold gets its own delay cell, set beside the pin and
# driving it alone. repair_timing puts one buffer at the driver for all the
# loads that miss, and in run R4 a 0.66 ns cell at the spike_valid pin took
# spike_valid to drain_idle from +0.230 to +0.017 ns. The cell is the
# smallest whose fast delay covers the miss, and the largest that leaves the
# pin its setup margin at 2.3 times that delay (the slow to fast ratio of
# the kit's delay cells at 20 fF). Pins that no cell fits, and output ports,
# are left to repair_timing, and the stage log counts them.
set hold_delay_cells {
    sg13g2_buf_1 0.09
    sg13g2_dlygate4sd1_1 0.13
    sg13g2_dlygate4sd2_1 0.17
    sg13g2_dlygate4sd3_1 0.30
}

proc hold_misses {margin} {
    set misses {}
    foreach scene {fast slow} {
        foreach path [find_timing_paths -path_delay min -scenes $scene -slack_max $margin \
            -group_path_count 100000 -endpoint_path_count 1] {
            set pin [get_property $path endpoint]
            set name [get_full_name $pin]
            set slack [get_property $path slack]
            if {![dict exists $misses $name] || $slack < [lindex [dict get $misses $name] 1]} {
                dict set misses $name [list $pin $slack]
            }
        }
    }
    return $misses
}

proc repair_hold_at_pins {stage margin setup_margin {rounds 6}} {
    global hold_delay_cells
    set block [ord::get_db_block]
    set inserted 0
    set left {}
    for {set round 0} {$round < $rounds} {incr round} {
        set misses [hold_misses $margin]
        if {[dict size $misses] == 0} {
            break
        }
        set left {}
        set placed 0
        dict for {name item} $misses {
            lassign $item pin slack
            if {[get_property $pin is_port]} {
                lappend left $name
                continue
            }
            set need [expr {$margin - $slack}]
            set setup [get_property $pin slack_max]
            set chosen ""
            foreach {cell delay} $hold_delay_cells {
                if {$setup - 2.3 * $delay < $setup_margin} {
                    break
                }
                set chosen $cell
                if {$delay >= $need} {
                    break
                }
            }
            if {$chosen eq ""} {
                lappend left $name
                continue
            }
            set iterm [sta::sta_to_db_pin $pin]
            lassign [$iterm getAvgXY] found x y
            insert_buffer -buffer_cell $chosen -load_pins [list $pin] -location [list [microns $x] [microns $y]] \
                -buffer_name hold_pin
            incr inserted
            incr placed
        }
        puts "$stage: hold round $round, [dict size $misses] pins below $margin ns, $placed delay cells placed"
        if {$placed == 0} {
            break
        }
    }
    puts "$stage: $inserted delay cells at the pins that missed hold, [llength $left] pins left to repair_timing"
    if {[llength $left] > 0} {
        puts "$stage: left to repair_timing: [lrange $left 0 19]"
        repair_timing -hold -hold_margin $margin -skip_last_gasp
    }
    return $inserted
}
