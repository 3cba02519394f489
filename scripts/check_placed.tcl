source flow/lib.tcl
set level $::env(LEVEL)
read_level_kit $level
read_db build/$level/5_place.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]

set failures 0
proc check {ok message} {
    global failures
    if {$ok} {
        puts "ok    $message"
    } else {
        puts "FAIL  $message"
        incr failures
    }
}

proc overlaps {a b} {
    return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

# TARGETS
# Layer limits come from the locked limits and chain counts from the shared
# package, so that each is given once.
set limits [open signoff/$level.limits.toml]
set text [read $limits]
close $limits
regexp {\n\s*top_layer\s*=\s*"([^"]+)"} $text -> top_layer
regexp {\n\s*top_supply_layer\s*=\s*"([^"]+)"} $text -> supply_layer
set package [open rtl/pcg_pkg.sv]
set text [read $package]
close $package
foreach name {LANES LANE_SCAN_CHAINS TOP_SCAN_CHAINS} {
    regexp "localparam int $name = (\\d+)" $text -> value
    set package_value($name) $value
}
set utilization_target 47.0
set utilization_tolerance 2.0
set layer_order {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend layer_order [$layer getName]
    }
}

# CONSTRAINTS
# Every mode's SDC is read in a session of its own, since a second read_sdc
# adds to the first. A lookup that finds nothing is counted as it happens.
# The wrappers call through eval, because the SDC reader parses each frame's
# command as a list to find its line, and an expansion with {*} is not one.
if {[info exists ::env(CHECK_MODE)]} {
    set empty {}
    foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
        rename ::$command ::checked_$command
        proc ::$command {args} [string map [list COMMAND $command] {
            set found [eval [linsert $args 0 ::checked_COMMAND]]
            if {[llength $found] == 0 && "-quiet" ni $args} {
                lappend ::empty "COMMAND $args"
            }
            return $found
        }]
    }
    set exceptions {}
    foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay} {
        rename ::$command ::checked_$command
        proc ::$command {args} [string map [list COMMAND $command] {
            lappend ::exceptions [list COMMAND $args]
            return [eval [linsert $args 0 ::checked_COMMAND]]
        }]
    }
    read_sdc constraints/${level}_$::env(CHECK_MODE).sdc
    set_kit_rc
    estimate_parasitics -placement
    foreach lookup $empty {
        puts "FAIL  $::env(CHECK_MODE): $lookup matches nothing"
    }
    foreach exception $exceptions {
        lassign $exception command arguments
        set selection {}
        foreach {key value} $arguments {
            if {$key in {-from -to -through -rise_from -fall_from -rise_to -fall_to -rise_through -fall_through}} {
                lappend selection $key $value
            }
        }
        if {[llength $selection] > 0
            && [llength [find_timing_paths -unconstrained -path_delay min_max {*}$selection]] == 0} {
            puts "FAIL  $::env(CHECK_MODE): $command matches no path"
        }
    }
    if {![check_setup -unconstrained_endpoints]} {
        puts "FAIL  $::env(CHECK_MODE): unconstrained endpoints"
    }
    exit
}
set modes {}
foreach file [lsort [glob constraints/${level}_*.sdc]] {
    regexp "${level}_(\\w+)\\.sdc" $file -> mode
    lappend modes $mode
}
check [expr {"func" in $modes}] "constraints of mode func are present"
foreach mode $modes {
    set code [catch {exec env LEVEL=$level CHECK_MODE=$mode openroad -no_init -no_splash -exit -threads 4 \
        scripts/check_placed.tcl 2>@1} output]
    set findings [lsearch -all -inline [split $output \n] "FAIL*"]
    foreach finding $findings {
        puts $finding
    }
    check [expr {[llength $findings] == 0 && [string first "Error" $output] < 0}] \
        "$mode: every endpoint constrained, every constraint and exception matched"
}

# MACROS
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set grid [$tech getManufacturingGrid]
foreach inst $macros {
    set box [$inst getBBox]
    lassign [$inst getOrigin] x y
    set inside [expr {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] && [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]}]
    check $inside "[$inst getName] lies inside the die"
    check [expr {$x % $grid == 0 && $y % $grid == 0}] "[$inst getName] is on the manufacturing grid"
    check [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "[$inst getName] is fixed"
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set a [lindex $macros $i]
        set b [lindex $macros $j]
        if {[overlaps [$a getBBox] [$b getBBox]]} {
            check 0 "[$a getName] and [$b getName] do not overlap"
        }
    }
}

# SUPPLY
set dangling 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr dangling
        }
    }
}
check [expr {$dangling == 0}] "every supply pin is on a supply net ($dangling left)"
foreach net {VDD VSS} {
    check [expr {![catch {check_power_grid -net $net}]}] "$net reaches every supply pin through its grid"
}
# A supply wire may cross a macro only on layers that its abstract leaves free.
set trespass 0
foreach inst $macros {
    set box [$inst getBBox]
    set obstructed {}
    foreach obstruction [[$inst getMaster] getObstructions] {
        lappend obstructed [[$obstruction getTechLayer] getName]
    }
    foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
            foreach wire [$swire getWires] {
                if {![$wire isVia] && [[$wire getTechLayer] getName] in $obstructed && [overlaps $wire $box]} {
                    incr trespass
                }
            }
        }
    }
}
check [expr {$trespass == 0}] "supply wires keep out of the macros' obstructed layers ($trespass inside)"
set wrong_layer 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne $supply_layer} {
                    incr wrong_layer
                }
            }
        }
    }
}
check [expr {$wrong_layer == 0}] "supply pins are only on $supply_layer"

# ROUTING LAYERS
set property [odb::dbStringProperty_find $block flow_signal_layers]
set signal_layers [expr {$property eq "NULL" ? "" : [$property getValue]}]
check [expr {$signal_layers eq "Metal1-$top_layer"}] "signal routing is set to Metal1-$top_layer ($signal_layers)"
set property [odb::dbStringProperty_find $block flow_clock_layers]
set clock_layers [expr {$property eq "NULL" ? "" : [$property getValue]}]
check [expr {$clock_layers eq [join $rules_clock_layers -]}] "clock routing is set to [join $rules_clock_layers -] ($clock_layers)"
set top_index [lsearch $layer_order $top_layer]
set high 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[lsearch $layer_order [[$box getTechLayer] getName]] > $top_index} {
                    incr high
                }
            }
        }
    }
}
check [expr {$high == 0}] "signal pins lie on $top_layer or below ($high above)"

# PIN SIDES
proc pin_box {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set bpin [lindex [$bterm getBPins] 0]
    if {$bpin eq "" || [$bpin getPlacementStatus] in {NONE UNPLACED}} {
        return ""
    }
    return [$bpin getBBox]
}

proc check_side {patterns side low high} {
    global die
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    set misplaced {}
    foreach name $names {
        set box [pin_box $name]
        if {$box eq ""} {
            lappend misplaced $name
            continue
        }
        switch $side {
            north {set ok [expr {[$box yMax] == [$die yMax] && [$box xMin] >= [dbu $low] && [$box xMax] <= [dbu $high]}]}
            south {set ok [expr {[$box yMin] == [$die yMin] && [$box xMin] >= [dbu $low] && [$box xMax] <= [dbu $high]}]}
            west {set ok [expr {[$box xMin] == [$die xMin] && [$box yMin] >= [dbu $low] && [$box yMax] <= [dbu $high]}]}
            east {set ok [expr {[$box xMax] == [$die xMax] && [$box yMin] >= [dbu $low] && [$box yMax] <= [dbu $high]}]}
        }
        if {!$ok} {
            lappend misplaced $name
        }
    }
    check [expr {[llength $names] > 0 && [llength $misplaced] == 0}] \
        "[llength $names] pins of $patterns on the $side edge between $low and $high um ([lrange $misplaced 0 3])"
}

if {$level eq "pcg_lane"} {
    # The lane's pins lie between its two columns of banks.
    set logic_west 0
    set logic_east [microns [$die xMax]]
    foreach bank [insts_of_master RM_IHPSG13_2P_256x32_c2_bm_bist] {
        set box [$bank getBBox]
        if {[$box xMin] < [$die xMax] / 2} {
            set logic_west [expr {max($logic_west, [microns [$box xMax]])}]
        } else {
            set logic_east [expr {min($logic_east, [microns [$box xMin]])}]
        }
    }
    check_side {desc_* bist_* core_clk core_rst_n lane_id*} north $logic_west $logic_east
    check_side {drain_* scan_*} south $logic_west $logic_east
} else {
    # The band holds the top's logic above the lanes.
    set band_floor 0
    foreach lane [insts_of_master pcg_lane] {
        set band_floor [expr {max($band_floor, [microns [[$lane getBBox] yMax]])}]
    }
    check_side {spike_* reg_* mgmt_clk core_rst_n mgmt_rst_n} west $band_floor $die_height
    check_side {core_clk} north 0 [expr {$die_width * 5 / 6}]
    # The drain port stands on the east edge below the keep-out: its data
    # pins beside the south strip, its idle flag beside the band.
    check_side {drain_*} east 0 [expr {$die_height - $die_width / 6}]
    check_side {scan_* bist_*} south 0 $die_width
}

# FLOORPLAN
proc cells_in {box} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock] && [overlaps [$inst getBBox] $box]} {
            incr count
        }
    }
    return $count
}

if {$level eq "pcg_lane"} {
    # Utilization is taken as in the floorplan: the standard cells of the
    # scan netlist, before placement adds any, over the free rows.
    set scan_db [odb::dbDatabase_create]
    odb::read_db $scan_db build/$level/3_scan.odb
    set scan_area 0.0
    foreach inst [[[$scan_db getChip] getBlock] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            set scan_area [expr {$scan_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        }
    }
    odb::dbDatabase_destroy $scan_db
    set utilization [expr {100.0 * $scan_area / [placeable_area]}]
    check [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
        [format "starting utilization %.1f%% is within %.0f points of %.0f%%" $utilization $utilization_tolerance $utilization_target]

    # The banks stand upright in two columns, the west one turned R90 and the
    # east one MXR90, so that every bank's pins face the logic between them.
    foreach bank [insts_of_master RM_IHPSG13_2P_256x32_c2_bm_bist] {
        set box [$bank getBBox]
        set west [expr {[$box xMin] < [$die xMax] / 2}]
        set wanted [expr {$west ? "R90" : "MXR90"}]
        set edge [expr {$west ? [$box xMin] - [$die xMin] : [$die xMax] - [$box xMax]}]
        check [expr {[$bank getOrient] eq $wanted && $edge <= [dbu 2.0]}] \
            "[$bank getName] is [$bank getOrient] against the [expr {$west ? "west" : "east"}] edge, pins facing the logic"
    }
} else {
    set keepout [expr {$die_width / 6}]
    set keepout_box [odb::new_Rect [dbu [expr {$die_width - $keepout}]] [dbu [expr {$die_height - $keepout}]] [$die xMax] [$die yMax]]
    check [expr {[cells_in $keepout_box] == 0}] "the keep-out holds no cell"
    set wires 0
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[overlaps $box $keepout_box]} {
                    incr wires
                }
            }
        }
        set wire [$net getWire]
        if {$wire ne "NULL" && [overlaps [$wire getBBox] $keepout_box]} {
            incr wires
        }
    }
    check [expr {$wires == 0}] "the keep-out holds no wire ($wires)"
    set blocked {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box xMin] <= [$keepout_box xMin] && [$box yMin] <= [$keepout_box yMin]
            && [$box xMax] >= [$keepout_box xMax] && [$box yMax] >= [$keepout_box yMax]} {
            lappend blocked [[$box getTechLayer] getName]
        }
    }
    check [expr {[llength [lsort -unique $blocked]] == [llength $layer_order]}] \
        "the keep-out blocks every routing layer ([llength [lsort -unique $blocked]] of [llength $layer_order])"

    set lanes [insts_of_master pcg_lane]
    check [expr {[llength $lanes] == $package_value(LANES)}] "[llength $lanes] lanes"
    set previous ""
    foreach lane $lanes {
        lassign [$lane getOrigin] x y
        check [expr {[$lane getOrient] eq "R0"}] "[$lane getName] is R0"
        check [expr {$x % [dbu $rules_reserved_pitch] == 0}] "[$lane getName] starts on a reserved track"
        if {$previous ne ""} {
            set west [[$previous getBBox] xMax]
            set channel [microns [expr {[[$lane getBBox] xMin] - $west}]]
            set box [odb::new_Rect $west [[$lane getBBox] yMin] [[$lane getBBox] xMin] [[$lane getBBox] yMax]]
            check [expr {$channel >= 40 && $channel <= 60}] [format "channel west of [$lane getName] is %.2f um" $channel]
            check [expr {[cells_in $box] == 0}] "channel west of [$lane getName] holds no cell"
        }
        set previous $lane
    }
    set band_floor [dbu [expr {$die_height - $keepout}]]
    foreach name {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
        foreach table [insts_of_master $name] {
            set box [$table getBBox]
            check [expr {[$table getOrient] eq "R0" && [$box yMin] >= $band_floor
                && [$box xMax] <= [$keepout_box xMin]}] "[$table getName] is R0 in the band, pins south"
        }
    }
}

# RESERVED TRACKS
set layer [$tech findLayer $rules_reserved_layer]
set width [dbu $rules_reserved_width]
set reserved 0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer && [$box getDX] == $width && [reserved_track [microns [expr {[$box xMin] + $width / 2}]]]} {
        incr reserved
    }
}
check [expr {$reserved > [dbu $die_width] / [dbu $rules_reserved_pitch]}] "$reserved obstructions hold the reserved $rules_reserved_layer tracks"

# PADDING
set padded {}
foreach name $rules_padded_masters {
    dict set padded $name 1
}
set site [dbu [expr {$rules_padding_sites * $rules_site_width}]]
set rows {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
        continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [dict exists $padded [$master getName]]]
}
set tight 0
dict for {y cells} $rows {
    set cells [lsort -integer -index 0 $cells]
    for {set i 1} {$i < [llength $cells]} {incr i} {
        lassign [lindex $cells [expr {$i - 1}]] -> left_end left_padded
        lassign [lindex $cells $i] right_start -> right_padded
        if {($left_padded || $right_padded) && $right_start - $left_end < $site} {
            incr tight
        }
    }
}
check [expr {$tight == 0}] "padded cells keep $rules_padding_sites site free on each side ($tight too close)"

# SCAN CHAINS
# The port behind a net, back through buffers.
proc source_port {net} {
    for {set hops 0} {$net ne "NULL" && $hops < 100} {incr hops} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^sg13g2_buf_\d+$} [[[$driver getInst] getMaster] getName]]} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

# Buffers and inverters pass the shift data, and so does the AND that holds
# a scan output low while scan_mode is low.
proc chain_passes {iterm} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_\d+$} $master]} {
        return 1
    }
    if {[regexp {^sg13g2_and2_\d+$} $master] && [[$iterm getMTerm] getName] eq "A"} {
        return [expr {[source_port [[$inst findITerm B] getNet]] eq "scan_mode"}]
    }
    return 0
}

# A chain runs from scan_in through the scan data pins of its flops, or
# through a lane, to scan_out. Placement repair may have put buffers on the
# way, so each hop searches the buffer tree behind a net.
proc chain_next {net} {
    set pending [list $net]
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                return [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            set pin [[$iterm getMTerm] getName]
            set inst [$iterm getInst]
            if {$pin eq "SCD"} {
                return [list net [[$inst findITerm Q] getNet]]
            }
            if {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
                return [list net [[$inst findITerm "scan_out\[$bit\]"] getNet]]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [chain_passes $iterm]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return {}
}

proc chain_end {bterm} {
    set net [$bterm getNet]
    for {set hops 0} {$net ne "NULL" && $hops < 100000} {incr hops} {
        lassign [chain_next $net] kind value
        if {$kind eq "port"} {
            return $value
        }
        if {$kind ne "net"} {
            break
        }
        set net $value
    }
    return ""
}

set chains 0
foreach bterm [$block getBTerms] {
    if {[string match scan_in* [$bterm getName]] && [chain_end $bterm] ne ""} {
        incr chains
    }
}
set expected [expr {$level eq "pcg_lane" ? $package_value(LANE_SCAN_CHAINS)
    : $package_value(TOP_SCAN_CHAINS) + $package_value(LANES) * $package_value(LANE_SCAN_CHAINS)}]
check [expr {$chains == $expected}] "$chains scan chains reach scan_out, $expected expected"

puts "check_placed: $level has $failures failures"
if {$failures > 0} {
    exit 1
}
