source flow/lib.tcl
set level $::env(LEVEL)
read_level_kit $level
read_db build/$level/8_droute.odb
set ::clock_tree_built 1
# The top's input paths are repaired against an outside that launches
# 0.12 ns before the top's mean register, since flat timing takes the mean
# over the lanes' registers too, 0.09 ns earlier (run R1: flat hold -0.060 ns
# on 29 input paths that the top's own timing passed at +0.028 ns).
if {$level eq "nufenen_pcg"} {
    set ::input_hold_lead 0.12
}
read_sdc constraints/${level}_func.sdc
set_kit_rc

set block [ord::get_db_block]
set signal_layers [[odb::dbStringProperty_find $block flow_signal_layers] getValue]
set clock_layers [[odb::dbStringProperty_find $block flow_clock_layers] getValue]
set_routing_layers -signal $signal_layers -clock $clock_layers

# EXTRACTED PARASITICS
# The extraction runs in a session of its own (flow/extract.tcl), since the
# extractor reorders the routed wires, and the router then could not read
# them back (DRT-1010, non-orthogonal wire).
foreach corner {slow fast} {
    read_spef -corner $corner build/$level/8_droute_$corner.spef
}

proc report_extracted {stage} {
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        puts [format "eco: %s, %s setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f ns" $stage $corner \
            [expr {1e9 * [sta::worst_slack_scene $scene max]}] \
            [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}] \
            [expr {1e9 * [sta::worst_slack_scene $scene min]}] \
            [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene min]}]]
    }
}
report_extracted "routed"

# REPAIR
# Only endpoints that miss on the extracted parasitics are repaired. The
# margins are small, since the timer now reads the same extraction as
# sign-off and the patch nets are estimated on their global routes.
proc net_pins {block} {
    set pins {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} {
            continue
        }
        set names {}
        foreach iterm [$net getITerms] {
            lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

# The top keeps more hold margin on every path: flat timing read the top's
# input paths up to 0.06 ns worse than the top's own extracted timing (runs
# T10 and F6); the input paths get the lead above besides.
set hold_margin [dict get {pcg_lane 0.02 nufenen_pcg 0.07} $level]
# The lane's setup is repaired to 0.15 ns: flat timing reads the lane's paths
# on the same cell library as this stage, and the lane's routes differ from
# build to build (0.09 ns of setup between runs R13 and R14). Its sizing
# reached +0.126 ns against this margin where the margin of 0.06 ns gave
# +0.089 ns (trial T30 on the routes of trial T25, extracted).
set setup_margin [dict get {pcg_lane 0.15 nufenen_pcg 0.06} $level]
# Slews are judged with a margin of a tenth of each limit, since the nets
# that the patch routes again are not extracted again here. In run R10 the
# top's lane input u_lane0/desc_data[26] read 0.2999 ns here against the lane
# view's 0.30 ns, and 0.3122 ns once the patch had been routed (0.308 ns at
# sign-off).
set slew_margin 0.10

# The pins whose slew comes within the margin of their limit, or over it, at
# any corner. The report lists up to 20,000 pins by slack; one cut off
# before the slack passes the margin of the largest limit seen stops the run.
proc slew_misses {margin} {
    set count 20000
    sta::redirect_string_begin
    report_check_types -max_slew -max_count $count -digits 4
    set report [sta::redirect_string_end]
    set misses {}
    set rows 0
    set largest 0.0
    set last_slack ""
    foreach line [split $report "\n"] {
        if {![regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)} $line -> pin limit slew slack]} {
            continue
        }
        incr rows
        set largest [expr {max($largest, $limit)}]
        set last_slack $slack
        if {$slew > (1.0 - $margin) * $limit && $pin ni $misses} {
            lappend misses $pin
        }
    }
    if {$rows == 0} {
        error "eco: the slew report lists no pins"
    }
    if {$rows >= $count && $last_slack < $margin * $largest} {
        error "eco: the slew report ends at slack $last_slack ns, inside the margin of the largest limit, $largest ns"
    }
    return $misses
}
set hold_misses [expr {[sta::worst_slack_scene [sta::find_scene fast] min] < $hold_margin * 1e-9 \
    || [sta::worst_slack_scene [sta::find_scene slow] min] < $hold_margin * 1e-9}]
set setup_misses [expr {[sta::worst_slack_scene [sta::find_scene slow] max] < $setup_margin * 1e-9}]
set slew_misses [llength [slew_misses $slew_margin]]
puts "eco: $slew_misses pins within [expr {round(100 * $slew_margin)}]% of their slew limit or over it"
if {!$hold_misses && !$setup_misses && $slew_misses == 0} {
    puts "eco: no endpoint misses, database kept as routed"
    write_db build/$level/8_eco.odb
    exit
}

set cells_before [llength [$block getInsts]]
set pins_before [net_pins $block]
set masters_before {}
set locations {}
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
    dict set locations [$inst getName] [$inst getLocation]
}
global_route -start_incremental
# Slews are repaired first. In run T12 a descriptor write register drove a
# table's data pin at 0.610 ns against its limit of 0.595 ns once extracted,
# although the tree stage had kept a margin of a fifth on its estimates, and
# repair_design left it as it was on these parasitics. The driver of each
# pin within the margin of its limit, or over it, is sized up one step
# instead. A pin still within the margin after one step is sized again, up
# to three passes: in trial T20 a buffer driving a lane's scan_en went from
# buf_1 to buf_2 and still slewed 0.363 ns against the lane view's 0.30 ns.
# A driver that has no larger size is left as it is while its pins keep
# under their limit; one over the limit stops the run. The repair runs again
# after the hold and setup repairs, whose delay cells and sizes change the
# drivers of some pins.
proc repair_slews {margin} {
    for {set pass 0} {$pass < 3} {incr pass} {
        set sized {}
        foreach name [slew_misses $margin] {
            set driver [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"]
            set cell [get_cells -quiet -of_objects $driver]
            if {$cell eq "" || [get_full_name $cell] in $sized} {
                continue
            }
            set master [get_property $cell ref_name]
            set larger ""
            if {[regexp {^(sg13g2_.*_)([0-9]+)$} $master -> stem drive]} {
                foreach step {2 4 8 16} {
                    set candidate $stem[expr {$drive * $step}]
                    if {[get_lib_cells -quiet */$candidate] ne ""} {
                        set larger $candidate
                        break
                    }
                }
            }
            if {$larger eq ""} {
                puts "eco: no larger cell for $master driving $name"
                continue
            }
            replace_cell $cell [lindex [get_lib_cells */$larger] 0]
            puts "eco: [get_full_name $cell] sized up from $master to $larger for $name"
            lappend sized [get_full_name $cell]
        }
        if {[llength $sized] == 0} {
            break
        }
    }
    if {[sta::max_slew_violation_count] > 0} {
        error "eco: [sta::max_slew_violation_count] pins over their slew limit after repair"
    }
    foreach name [slew_misses $margin] {
        puts "eco: $name is left within the slew margin"
    }
}
repair_slews $slew_margin
if {$hold_misses} {
    repair_hold_at_pins eco $hold_margin $setup_margin
}
# Setup is repaired by sizing only. On the routed database the incremental
# global route holds no complete route for a net that buffering would cut,
# and the lane's repair stopped there (RSZ-0074, found route to 1 pins,
# expected 2). A pin swap moves a net onto another input while the timer
# keeps the net's extracted parasitics, and its gain did not survive the
# patch's route: in trial T20 the lane's swaps read -0.032 to +0.066 ns and
# gave -0.075 ns extracted, and sizing alone from the same database +0.072
# ns.
if {$setup_misses} {
    repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -skip_buffer_removal -skip_pin_swap \
        -skip_buffering -skip_gate_cloning
}
repair_slews $slew_margin

# PATCH
# Unchanged cells are locked while the new, resized and moved ones are
# legalized. They are locked only now, since setup repair may move a buffer
# it had not made, and stopped on a locked one (ODB-0359, in a trial of the
# top with a setup miss after detailed route). Every net whose pins changed,
# or that reaches a new, resized or moved cell, is routed again.
set touched {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName]
        || [dict get $locations $name] ne [$inst getLocation]} {
        lappend touched $name
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $name
    }
}

# The padding rule holds for the new cells too: without it two hold buffers
# of run F6 were set against padded cells.
apply_padding
detailed_placement -max_displacement {100 40}
foreach name $locked {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement
global_connect

set pins_after [net_pins $block]
set nets {}
dict for {name pins} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
        dict set nets $name 1
    }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {$name in $touched || [dict get $locations $name] ne [$inst getLocation]} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                dict set nets [$net getName] 1
            }
        }
    }
}
foreach name [dict keys $nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [expr {[llength [$block getInsts]] - $cells_before}] cells added, [llength $touched] cells new or resized, [dict size $nets] nets routed again"
global_route -end_incremental -congestion_report_file build/$level/8_eco_congestion.rpt

# DETAILED ROUTE
set iterations [expr {[info exists ::env(DROUTE_ITERATIONS)] ? $::env(DROUTE_ITERATIONS) : 64}]
set start [clock seconds]
detailed_route -output_drc build/$level/8_eco_drc.rpt -droute_end_iter $iterations -verbose 1
puts "eco: detailed route took [expr {[clock seconds] - $start}] s"
set rounds 0
while {$rounds < 3 && [check_antennas] > 0} {
    set known [inst_names]
    repair_antennas sg13g2_antennanp -ratio_margin 10
    legalize_new_cells $known
    detailed_route -output_drc build/$level/8_eco_drc.rpt -droute_end_iter $iterations -verbose 1
    incr rounds
}
set violations [check_antennas -report_file build/$level/8_eco_antenna.rpt]
if {$violations > 0} {
    write_db build/$level/8_eco_antenna_failed.odb
    error "eco: $violations nets break the antenna rule after $rounds rounds of repair (build/$level/8_eco_antenna.rpt)"
}

write_db build/$level/8_eco.odb
