# Run with sta, once for each level and corner: LEVEL=pcg_lane CORNER=slow.
set level $::env(LEVEL)
set corner $::env(CORNER)
set views [expr {[info exists ::env(VIEW_ROOT)] ? $::env(VIEW_ROOT) : "build/handoff"}]
set view_lib [expr {[info exists ::env(VIEW_LIB)] ? $::env(VIEW_LIB) : "$views/$level/${level}_$corner.lib"}]
set bound [expr {[info exists ::env(BOUND_PS)] ? $::env(BOUND_PS) : 20.0}]
set condition [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set failed 0

proc need {file} {
    if {![file exists $file]} {
        puts "FAIL  $file is missing"
        exit 1
    }
    return $file
}

# VIEW
# The writer's layout is regular: one pin group a port, one timing group an
# arc, a table of load for each output and a single value for each check.
set file [open [need $view_lib]]
set lines [split [read $file] \n]
close $file
set arcs {}
set view_pins {}
set pin ""
set arc {}
set table ""
set depth 0
set arc_depth -1
set number 0
foreach line $lines {
    incr number
    set opened [regexp -all {\{} $line]
    set closed [regexp -all {\}} $line]
    if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin]} {
        lappend view_pins $pin
    } elseif {[regexp {^\s*timing\(\)\s*\{} $line]} {
        set arc [dict create pin $pin related "" type "" tables {}]
        set arc_depth $depth
    } elseif {$arc_depth < 0} {
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"\s*;\s*$} $line -> related]} {
        dict set arc related $related
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;\s*$} $line -> type]} {
        dict set arc type $type
    } elseif {[regexp {^\s*timing_sense\s*:\s*\w+\s*;\s*$} $line]} {
    } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint|rise_transition|fall_transition)\((scalar|\w+)\)\s*\{\s*$} $line -> table]} {
        dict set arc tables $table index {}
    } elseif {$table ne "" && [regexp {^\s*index_1\("([^"]+)"\)\s*;\s*$} $line -> values]} {
        dict set arc tables $table index [split [string map {" " ""} $values] ,]
    } elseif {$table ne "" && [regexp {^\s*values\("([^"]+)"\)\s*;\s*$} $line -> values]} {
        dict set arc tables $table values [split [string map {" " ""} $values] ,]
        set table ""
    } elseif {![regexp {^\s*\}\s*$} $line]} {
        puts "FAIL  $view_lib:$number not read: [string trim $line]"
        set failed 1
    }
    incr depth [expr {$opened - $closed}]
    if {$arc_depth >= 0 && $depth <= $arc_depth} {
        if {[dict get $arc type] eq "" || [dict size [dict get $arc tables]] == 0} {
            puts "FAIL  $view_lib:$number timing group of [dict get $arc pin] without a type or a table"
            set failed 1
        } else {
            lappend arcs $arc
        }
        set arc {}
        set arc_depth -1
    }
}
if {[llength $arcs] == 0 || [llength $view_pins] == 0} {
    puts "FAIL  $view_lib: no pin or arc read"
    exit 1
}

# LIBRARIES
# The top is timed with each lane's timing view of the same corner, as its
# own view was written.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty [need $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$condition.lib]
foreach name {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_liberty [need $kit/sg13g2_sram/lib/${name}_[string map {m40C m55C} $condition].lib]
}
if {$level eq "nufenen_pcg"} {
    read_liberty [need $views/pcg_lane/pcg_lane_$corner.lib]
}

# NETLIST AND PARASITICS
read_verilog [need $views/$level/$level.v]
link_design $level
read_spef [need $views/$level/$level.spef]

# CONSTRAINTS
# Read as the views were written: clocks propagated, driving cells dropped.
# The input budgets are left out as well, because each input is launched
# below with no delay and the timer can't replace a delay with a reference pin.
set ::clock_tree_built 1
rename set_driving_cell sdc_set_driving_cell
rename set_input_delay sdc_set_input_delay
proc set_driving_cell {args} {}
proc set_input_delay {args} {}
rename set_load sdc_set_load
array set port_load {}
proc set_load {args} {
    foreach item $args {
        if {[string is double -strict $item]} {
            set value $item
        }
    }
    foreach port [get_ports [lindex $args end]] {
        set ::port_load([get_name $port]) $value
    }
    sdc_set_load {*}$args
}
read_sdc [need constraints/${level}_func.sdc]
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
rename set_input_delay {}
rename sdc_set_input_delay set_input_delay
rename set_load {}
rename sdc_set_load set_load

# The views hold each level's own variation, so the chip leaves a block's
# arcs underated, and so does the top with its lanes.
if {$level eq "nufenen_pcg"} {
    set lanes [get_cells -filter "ref_name == pcg_lane" *]
    set_timing_derate -early -cell_delay 1.0 $lanes
    set_timing_derate -late -cell_delay 1.0 $lanes
}

# Diagnosis only: DERATE=0 times the level without the constraints' derates.
if {[info exists ::env(DERATE)] && !$::env(DERATE)} {
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
}

# PORT GROUPS
proc port_group {name} {
    if {[regexp {_clk$} $name]} {
        return clocks
    }
    if {[regexp {_rst_n$} $name]} {
        return resets
    }
    regexp {^([a-z]+)_} $name -> prefix
    return ${prefix}_
}

array set worst {}
array set worst_at {}
array set counted {}
array set problems {}
proc note {group difference where} {
    global worst worst_at counted
    incr counted($group)
    if {![info exists worst($group)] || abs($difference) > abs($worst($group))} {
        set worst($group) $difference
        set worst_at($group) $where
    }
}
proc problem {group text} {
    global problems
    lappend problems($group) $text
    if {![info exists ::counted($group)]} {
        set ::counted($group) 0
    }
}

proc interpolate {index values x} {
    set count [llength $index]
    if {$count == 0} {
        return [lindex $values 0]
    }
    set i 0
    while {$i < $count - 2 && $x > [lindex $index [expr {$i + 1}]]} {
        incr i
    }
    set x0 [lindex $index $i]
    set x1 [lindex $index [expr {$i + 1}]]
    set y0 [lindex $values $i]
    set y1 [lindex $values [expr {$i + 1}]]
    return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

# View arcs by pin and kind
array set view_arc {}
foreach arc $arcs {
    set pin [dict get $arc pin]
    set type [dict get $arc type]
    set related [dict get $arc related]
    if {[get_ports -quiet $pin] eq ""} {
        problem [port_group $pin] "$pin: in the view, not a port of the netlist"
        continue
    }
    set key [list $pin $type $related]
    if {[info exists view_arc($key)]} {
        problem [port_group $pin] "$pin: two $type arcs against $related"
    }
    set view_arc($key) [dict get $arc tables]
}
foreach port [get_ports *] {
    set name [get_name $port]
    if {[lsearch -exact $view_pins $name] < 0 && ![regexp {^(VDD|VSS)} $name]} {
        problem [port_group $name] "$name: no pin in the view"
    }
}

set clocks {}
foreach clock [all_clocks] {
    lappend clocks [get_name $clock]
}

# INPUTS
# Each input is launched at its clock's edge with no delay, and its checks
# are taken as data arrival less the capture clock's delay plus the
# register's own setup or hold time. Paths into the other clock's registers
# are bounded by the register port's own exceptions and are not compared.
foreach port [all_inputs] {
    set name [get_name $port]
    if {$name in $clocks || [regexp {^(VDD|VSS)} $name]} {
        continue
    }
    set group [port_group $name]
    set found {}
    foreach clock $clocks {
        set_input_delay 0 -clock $clock $port
        foreach side {max min} {
            set type [dict get {max setup_rising min hold_rising} $side]
            foreach transition {rise fall} {
                set value ""
                foreach end [find_timing_paths -${transition}_from $port -path_delay $side \
                    -group_path_count 2000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
                    if {![$end is_check] && ![$end is_path_delay]} {
                        if {[$end is_output_delay]} {
                            problem $group "$name: path to [get_full_name [$end pin]] that the view has no arc for"
                        }
                        continue
                    }
                    set target [$end target_clk]
                    if {$target eq "NULL" || $target eq "" || [get_name $target] ne $clock} {
                        continue
                    }
                    set arrival [$end data_arrival_time]
                    set delay [$end target_clk_delay]
                    set margin [$end margin]
                    set check [expr {$side eq "max" ? $arrival - $delay + $margin : $delay + $margin - $arrival}]
                    if {$value eq "" || $check > $value} {
                        set value $check
                    }
                }
                if {$value ne ""} {
                    dict set found [list $type $clock] ${transition}_constraint [expr {$value * 1e9}]
                }
            }
        }
        unset_input_delay -clock $clock $port
    }
    foreach key [dict keys $found] {
        lassign $key type clock
        if {![info exists view_arc([list $name $type $clock])]} {
            problem $group "$name: $type against $clock timed, not in the view"
            continue
        }
        set tables $view_arc([list $name $type $clock])
        foreach {table value} [dict get $found $key] {
            if {![dict exists $tables $table]} {
                problem $group "$name: $type $table timed, not in the view"
                continue
            }
            set model [lindex [dict get $tables $table values] 0]
            note $group [expr {($model - $value) * 1000.0}] "$name $type $table"
        }
    }
    foreach key [array names view_arc [list $name * *]] {
        lassign $key pin type clock
        if {$type in {setup_rising hold_rising} && ![dict exists $found [list $type $clock]]} {
            problem $group "$name: $type against $clock in the view, not timed"
        }
    }
}

# OUTPUTS
# The view's table is read at the load that the constraints give the port.
foreach port [all_outputs] {
    set name [get_name $port]
    set group [port_group $name]
    if {![info exists port_load($name)]} {
        problem $group "$name: no load in the constraints"
        continue
    }
    set load $port_load($name)
    set found {}
    foreach transition {rise fall} {
        foreach end [find_timing_paths -${transition}_to $port -path_delay max -group_path_count 10 -endpoint_path_count 1] {
            if {![$end is_output_delay] || [$end target_clk] in {"" NULL}} {
                continue
            }
            set clock [get_name [$end target_clk]]
            set arrival [expr {[$end data_arrival_time] * 1e9}]
            set table [dict get {rise cell_rise fall cell_fall} $transition]
            if {![dict exists $found $clock $table] || $arrival > [dict get $found $clock $table]} {
                dict set found $clock $table $arrival
            }
        }
    }
    foreach clock [dict keys $found] {
        set key [list $name rising_edge $clock]
        if {![info exists view_arc($key)]} {
            problem $group "$name: clock to output from $clock timed, not in the view"
            continue
        }
        foreach {table value} [dict get $found $clock] {
            if {![dict exists $view_arc($key) $table]} {
                problem $group "$name: $table timed, not in the view"
                continue
            }
            set model [interpolate [dict get $view_arc($key) $table index] [dict get $view_arc($key) $table values] $load]
            note $group [expr {($model - $value) * 1000.0}] [format "%s %s at %.1f fF" $name $table [expr {$load * 1000}]]
        }
    }
    foreach key [array names view_arc [list $name rising_edge *]] {
        if {![dict exists $found [lindex $key 2]]} {
            problem $group "$name: clock to output from [lindex $key 2] in the view, not timed"
        }
    }
}

# CLOCK PINS
# The insertion delay is the earliest and latest clock arrival over the
# level's registers, rise to rise and fall to fall, the lanes' registers
# counted through their own views.
foreach clock $clocks {
    set found {}
    sta::redirect_string_begin
    report_clock_latency -clock [get_clocks $clock] -include_internal_latency -digits 5
    set text [sta::redirect_string_end]
    set edge ""
    foreach line [split $text \n] {
        if {[regexp {^(rise|fall) -> (rise|fall)} $line -> from to]} {
            set edge [expr {$from eq $to ? $from : ""}]
        } elseif {$edge ne "" && [regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency\s*$} $line -> early late]} {
            dict set found min_clock_tree_path cell_$edge $early
            dict set found max_clock_tree_path cell_$edge $late
            set edge ""
        }
    }
    if {[dict size $found] == 0} {
        problem clocks "$clock: no clock latency reported"
        continue
    }
    foreach type {min_clock_tree_path max_clock_tree_path} {
        set key [list $clock $type ""]
        if {![info exists view_arc($key)]} {
            problem clocks "$clock: $type timed, not in the view"
            continue
        }
        foreach {table value} [dict get $found $type] {
            if {![dict exists $view_arc($key) $table]} {
                problem clocks "$clock: $type $table timed, not in the view"
                continue
            }
            set model [lindex [dict get $view_arc($key) $table values] 0]
            note clocks [expr {($model - $value) * 1000.0}] "$clock $type $table"
        }
    }
}

# RESULT
set groups [lsort -unique [concat [array names counted] [array names problems]]]
foreach group {spike_ reg_ drain_ bist_ scan_ desc_ lane_ clocks resets} {
    if {$group ni $groups && [llength [get_ports -quiet *]] > 0} {
        set members 0
        foreach port [get_ports *] {
            if {[port_group [get_name $port]] eq $group} {
                incr members
            }
        }
        if {$members > 0} {
            lappend groups $group
            set counted($group) 0
        }
    }
}
foreach group [lsort -unique $groups] {
    set state PASS
    set text ""
    if {[info exists worst($group)]} {
        set text [format "worst %+.1f ps at %s, %d values" $worst($group) $worst_at($group) $counted($group)]
        if {abs($worst($group)) > $bound} {
            set state FAIL
        }
    } else {
        set text "no arc in the view and no timed path"
    }
    if {[info exists problems($group)]} {
        set state FAIL
        append text ", [llength $problems($group)] mismatches, first: [lindex $problems($group) 0]"
    }
    if {$state eq "FAIL"} {
        set failed 1
    }
    puts [format "%s  %s %s %-7s %s (bound %.0f ps)" $state $level $corner $group $text $bound]
}
exit $failed
