source flow/lib.tcl
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "pcg_lane"}]
set out [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "build/$level"}]
set corner $::env(CORNER)

# The hand-off views carry the constraints' derates. The flow's own lane
# views do not, because the top's constraints derate the lane's arcs again
# in the top's flow and sign-off.
set derated [info exists ::env(VIEW_DIR)]

# One corner a session, since with both loaded the fast view takes the slow
# clock-to-output. The top's hand-off views are written against the lane's
# hand-off views.
set lane_views [expr {$derated ? "[file dirname $out]/pcg_lane" : "build/pcg_lane"}]
read_level_kit $level [list $corner] $lane_views
read_db build/$level/$::env(STAGE).odb

# write_timing_model counts a port's driving cell into every arc, so the
# views are written with the level's driving cells dropped while its SDC is
# read. The input budgets are dropped as well, since the arcs below launch
# each input at its clock's edge and the budgets' reference pins can't be
# replaced.
set ::clock_tree_built 1
rename set_driving_cell sdc_set_driving_cell
rename set_input_delay sdc_set_input_delay
proc set_driving_cell {args} {}
proc set_input_delay {args} {}
read_sdc constraints/${level}_func.sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
rename set_input_delay {}
rename sdc_set_input_delay set_input_delay

# A lane's hand-off view already holds the lane's own variation.
if {$derated && $level eq "nufenen_pcg"} {
    set lanes [get_cells -filter "ref_name == pcg_lane" *]
    foreach side {early late} {
        set_timing_derate -$side -cell_delay 1.0 $lanes
    }
}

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
} else {
    set_kit_rc
    estimate_parasitics -placement
}
write_timing_model -library_name ${level}_$corner -cell_name $level $out/${level}_$corner.lib

# ON-CHIP VARIATION
# write_timing_model times the level without set_timing_derate. Each arc of a
# hand-off view is therefore timed again in this session, with the derates,
# and its value replaced at the same operating point: the checks with the
# input launched at its clock's edge, clock to output at every load of its
# table, and the earliest and latest clock arrival at the registers.
# Transitions are not derated and stay as written.
proc view_arcs {file} {
    set channel [open $file]
    set arcs {}
    set pin ""
    set related ""
    set type ""
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        } elseif {[regexp {^\s*timing\(\)} $line]} {
            set related ""
            set type ""
        } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
        } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
            dict set arcs [list $pin $type $related] 1
        }
    }
    close $channel
    return [dict keys $arcs]
}

proc input_check {port clock type transition} {
    set side [dict get {setup_rising max hold_rising min} $type]
    set worst ""
    foreach end [find_timing_paths -${transition}_from $port -path_delay $side -group_path_count 2000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint] {
        if {!([$end is_check] || [$end is_path_delay]) || [$end target_clk] in {"" NULL}
            || [get_name [$end target_clk]] ne $clock} {
            continue
        }
        set data [$end data_arrival_time]
        set capture [$end target_clk_delay]
        set value [expr {($side eq "max" ? $data - $capture : $capture - $data) + [$end margin]}]
        if {$worst eq "" || $value > $worst} {
            set worst $value
        }
    }
    return $worst
}

proc output_arrival {port clock transition} {
    set latest ""
    foreach end [find_timing_paths -${transition}_to $port -path_delay max -group_path_count 10 -endpoint_path_count 10] {
        set launch [get_property $end startpoint_clock]
        if {![$end is_output_delay] || $launch in {"" NULL} || [get_name $launch] ne $clock} {
            continue
        }
        set latest [expr {$latest eq "" ? [$end data_arrival_time] : max($latest, [$end data_arrival_time])}]
    }
    return $latest
}

# A lane's registers are reached through its own view's clock tree path,
# which holds the lane's variation already.
proc lane_clock_tree {file} {
    set channel [open $file]
    set paths {}
    set pin ""
    set type ""
    set table ""
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
        } elseif {[regexp {^\s*(cell_rise|cell_fall)\(} $line -> table]} {
        } elseif {[regexp {^\s*values\("([-\d.]+)"\)} $line -> value] && [string match *clock_tree_path $type]} {
            dict set paths $pin $type $table [expr {$value * 1e-9}]
        }
    }
    close $channel
    return $paths
}

proc clock_tree_arrivals {clock lane_paths} {
    sta::worst_slack_cmd max
    sta::worst_slack_cmd min
    set found {}
    foreach pin [all_registers -clock_pins] {
        set vertex [lindex [$pin vertices] 0]
        set lane ""
        if {[get_property [get_cells -of_objects $pin] ref_name] eq "pcg_lane"} {
            set lane [get_property $pin lib_pin_name]
        }
        foreach {side type} {min min_clock_tree_path max max_clock_tree_path} {
            foreach {edge table} {rise cell_rise fall cell_fall} {
                dict for {key time} [::clock_arrival::edges $vertex $edge $side] {
                    lassign $key name corner source
                    if {$name ne $clock || $source ne $edge} {
                        continue
                    }
                    if {$lane ne ""} {
                        if {![dict exists $lane_paths $lane $type $table]} {
                            error "timing_model: no $type $table at $lane in the lane's view"
                        }
                        set time [expr {$time + [dict get $lane_paths $lane $type $table]}]
                    }
                    if {![dict exists $found $type $table]} {
                        dict set found $type $table $time
                    } else {
                        dict set found $type $table [tcl::mathfunc::$side $time [dict get $found $type $table]]
                    }
                }
            }
        }
    }
    return $found
}

if {$derated} {
    set view $out/${level}_$corner.lib
    set loads {0.005 0.010 0.015 0.020}
    set values {}
    set lane_paths {}
    if {$level eq "nufenen_pcg"} {
        set lane_paths [lane_clock_tree $lane_views/pcg_lane_$corner.lib]
    }

    # INPUT CHECKS
    set inputs {}
    foreach arc [view_arcs $view] {
        lassign $arc pin type related
        if {$type in {setup_rising hold_rising}} {
            dict lappend inputs [list $pin $related] $type
        }
    }
    dict for {key types} $inputs {
        lassign $key pin clock
        set port [get_ports $pin]
        set_input_delay 0 -clock $clock $port
        foreach type $types {
            foreach {transition table} {rise rise_constraint fall fall_constraint} {
                set value [input_check $port $clock $type $transition]
                if {$value ne ""} {
                    dict set values [list $pin $type $clock] $table [format %.5f [expr {$value * 1e9}]]
                }
            }
        }
        unset_input_delay -clock $clock $port
    }

    # CLOCK PINS
    foreach arc [view_arcs $view] {
        lassign $arc pin type related
        if {$type eq "min_clock_tree_path"} {
            dict for {path tables} [clock_tree_arrivals $pin $lane_paths] {
                dict for {table time} $tables {
                    dict set values [list $pin $path ""] $table [format %.5f [expr {$time * 1e9}]]
                }
            }
        }
    }

    # CLOCK TO OUTPUT
    # The timer reduces a net's parasitics once, with the load its port has
    # then, and a later set_load moves the delay only in part (desc_credit,
    # slow without derates: 2.596 ns with 1 fF set before the parasitics were
    # read, 2.682 ns with 1 fF set after the constraints' 20 fF).
    # write_timing_model sets its loads that way, and R4's tables were up to
    # 65 ps early at the constraints' loads. Each load is therefore set on
    # every output and the parasitics are read again before the arrivals are
    # taken. The template's index leaves 1 to 23.4 fF
    # without a point, so the delay tables get points at 5, 10, 15 and 20 fF.
    set channel [open $view]
    regexp {index_1\("([^"]+)"\)} [read $channel] -> template
    close $channel
    set index [lsort -real -unique [concat [split [string map {" " ""} $template] ,] $loads]]
    set outputs {}
    foreach arc [view_arcs $view] {
        lassign $arc pin type clock
        if {$type eq "rising_edge"} {
            lappend outputs [list $pin $clock]
        }
    }
    set sdc_loads {}
    foreach output $outputs {
        set pin [lindex $output 0]
        dict set sdc_loads $pin [expr {[sta::port_ext_pin_cap [get_ports $pin] max] * 1e12}]
    }
    array set rows {}
    foreach point $index {
        foreach pin [dict keys $sdc_loads] {
            set_load $point [get_ports $pin]
        }
        read_spef $spef
        foreach output $outputs {
            lassign $output pin clock
            foreach {transition table} {rise cell_rise fall cell_fall} {
                set arrival [output_arrival [get_ports $pin] $clock $transition]
                if {$arrival ne ""} {
                    lappend rows([list $pin $clock $table]) [format %.5f [expr {$arrival * 1e9}]]
                }
            }
        }
    }
    foreach name [array names rows] {
        lassign $name pin clock table
        if {[llength $rows($name)] == [llength $index]} {
            dict set values [list $pin rising_edge $clock] $table $rows($name)
        }
    }
    dict for {pin load} $sdc_loads {
        set_load $load [get_ports $pin]
    }
    read_spef $spef

    # REWRITE
    set channel [open $view]
    set lines [split [read $channel] \n]
    close $channel
    set kept {}
    set replaced 0
    set left {}
    set type ""
    foreach line $lines {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            set type ""
        } elseif {[regexp {^\s*timing\(\)} $line]} {
            set related ""
            set type ""
        } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
        } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
        } elseif {[regexp {^\s*(\w+)\((scalar|\w+)\) \{} $line -> table]} {
        } elseif {$type ne "" && [regexp {^(\s*)(index_1|values)\(} $line -> indent field]} {
            set key [list $pin $type $related]
            if {![dict exists $values $key $table]} {
                if {$table ni {rise_transition fall_transition}} {
                    lappend left "$pin $type $table"
                }
            } elseif {$field eq "index_1"} {
                set line "${indent}index_1(\"[join $index ", "]\");"
            } else {
                set line "${indent}values(\"[join [dict get $values $key $table] ,]\");"
                incr replaced
            }
        }
        lappend kept $line
    }
    set channel [open $view w]
    puts -nonewline $channel [join $kept \n]
    close $channel
    puts "timing_model: $replaced tables of $view timed with the derates, [llength $left] left as written"
    if {[llength $left] > 0} {
        error "timing_model: not timed with the derates: [lrange $left 0 9]"
    }
}
if {[info exists spef]} {
    file delete $spef
}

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
