source flow/lib.tcl
read_level_kit nufenen_pcg
read_verilog build/nufenen_pcg/1_synth.v
link_design nufenen_pcg

# OUTLINE
# Lane origins sit on multiples of the supply strap pitch, which is itself a
# multiple of four Metal4 pitches, so the lanes' straps and reserved tracks
# continue the top's.
set lanes [insts_of_master pcg_lane]
set lane_master [[lindex $lanes 0] getMaster]
set lane_width [microns [$lane_master getWidth]]
set lane_height [microns [$lane_master getHeight]]
set strap_pitch 46.08
set channel 59.52
set lane_pitch [expr {$lane_width + $channel}]
if {[dbu $lane_pitch] % [dbu $strap_pitch] != 0} {
    error "floorplan: a lane pitch of $lane_pitch um is off the strap pitch of $strap_pitch um"
}
# The lanes stand 1.26 um above the south strip's top rail, so that the rail
# keeps its via stacks and stays out of the lanes' obstructions.
# The die is as wide as the four lanes with a strap pitch of margin at each
# side, and 1.6 times as wide as it is tall. The band above the lanes is then
# taller than the keep-out, so the bus reaches the east lane below it.
set lane_x $strap_pitch
set lane_y [expr {21 * $rules_row_height + 1.26}]
set die_width [expr {2 * $lane_x + 4 * $lane_pitch - $channel}]
set die_height [expr {$die_width / 1.6}]
set keepout [expr {$die_width / 6}]
if {$lane_y + $lane_height + $keepout > $die_height} {
    error "floorplan: the lanes and the keep-out do not fit a die of $die_width x $die_height um"
}
set core_x 0.96
set core_y $rules_row_height
initialize_floorplan -site $rules_site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x $core_y [expr {$die_width - $core_x}] [expr {$die_height - $core_y}]]
make_kit_tracks
set core [[ord::get_db_block] getCoreArea]
set core_top [microns [$core yMax]]
set band_floor [expr {$lane_y + $lane_height}]
set keepout_west [expr {$die_width - $keepout}]
set keepout_south [expr {$die_height - $keepout}]

# LANES
set index 0
foreach inst $lanes {
    set x [expr {$lane_x + $index * $lane_pitch}]
    place_macro -macro_name [$inst getName] -location [list $x $lane_y] -orientation R0 -exact
    if {$index > 0} {
        create_blockage -region [list [expr {$x - $channel}] $lane_y $x $band_floor]
    }
    incr index
}

# TABLES
# The population table comes first from the west, where spikes enter, and the
# two descriptor halves follow. All stand against the north edge with their
# pins facing the band's logic below.
set tables [concat [insts_of_master RM_IHPSG13_1P_256x32_c2_bm_bist] [insts_of_master RM_IHPSG13_1P_256x64_c2_bm_bist]]
set table_gap 4.80
set x $core_x
set table_gaps {}
foreach inst $tables {
    set master [$inst getMaster]
    set width [microns [$master getWidth]]
    set height [microns [$master getHeight]]
    place_macro -macro_name [$inst getName] -location [list $x [expr {$core_top - $height}]] -orientation R0 -exact
    create_blockage -region [list $x [expr {$core_top - [snap $height $rules_row_height]}] \
        [expr {$x + $width + $table_gap}] $core_top]
    lappend table_gaps [expr {$x + $width}]
    set x [expr {$x + $width + $table_gap}]
}

# ROWS
# Rows stop short of every macro, and a row piece narrower than a strap pitch
# plus a strap width is dropped, since it might meet no strap of one of the
# nets. That clears the channels, the margins beside the lanes and the gaps
# between the tables.
cut_rows -halo_width_x 0.96 -halo_width_y 0 -row_min_width [expr {$strap_pitch + 2.2}]

# The tables' n-well reaches 0.23 um below their outline, and a row's cells
# carry theirs 0.39 um above the row. In run T4 the row right below the
# tables left 1.57 um of p-well between the two, against 1.8 (NW.b1). The
# rows below the tables therefore stop 3 um short of the outline, as the
# lane's rows do beside its banks. Every row that reaches into that band is
# cut across the tables' span and 3 um beyond its east end, where a row's
# corner came 1.795 um from the east table's well (run T5), and its two ends
# are kept if wide enough.
proc cut_rows_in {x_low y_low x_high y_high min_width} {
    set block [ord::get_db_block]
    set cut 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= [dbu $y_low] || [$box yMin] >= [dbu $y_high] ||
            [$box xMax] <= [dbu $x_low] || [$box xMin] >= [dbu $x_high]} {
            continue
        }
        set site [$row getSite]
        set site_width [$site getWidth]
        set name [$row getName]
        set orient [$row getOrient]
        set row_y [$box yMin]
        set pieces {}
        set west_sites [expr {([dbu $x_low] - [$box xMin]) / $site_width}]
        if {$west_sites * $site_width >= [dbu $min_width]} {
            lappend pieces [list [$box xMin] $west_sites]
        }
        set east_start [expr {[$box xMin] + (([dbu $x_high] - [$box xMin] + $site_width - 1) / $site_width) * $site_width}]
        set east_sites [expr {([$box xMax] - $east_start) / $site_width}]
        if {$east_sites * $site_width >= [dbu $min_width]} {
            lappend pieces [list $east_start $east_sites]
        }
        odb::dbRow_destroy $row
        set index 0
        foreach piece $pieces {
            lassign $piece x sites
            odb::dbRow_create $block ${name}_cut$index $site $x $row_y $orient HORIZONTAL $sites $site_width
            incr index
        }
        incr cut
    }
    return $cut
}
set table_well_halo 3.0
set table_floor [expr {$core_top - [microns [[[lindex $tables 0] getMaster] getHeight]]}]
set table_east [expr {$x - $table_gap + $table_well_halo}]
set cut [cut_rows_in 0 [expr {$table_floor - $table_well_halo}] $table_east $table_floor [expr {$strap_pitch + 2.2}]]
puts "floorplan: $cut rows cut $table_well_halo um below the tables"

# KEEP-OUT
# The north-east square is the chip's, so it takes no cell and no wire of
# any layer.
create_blockage -region [list $keepout_west $keepout_south $die_width $die_height]
set block [ord::get_db_block]
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        odb::dbObstruction_create $block $layer [dbu $keepout_west] [dbu $keepout_south] \
            [dbu $die_width] [dbu $die_height]
    }
}

# RESERVED TRACKS
reserve_spike_tracks

# PINS
# Spikes, registers, the management clock and the resets enter the band from
# the west below the population table. The drain leaves at the east end of
# the south strip, on Metal3 and Metal5, since east of the lanes no row is
# wide enough for its front end. Scan and self-test use the south edge. The
# clocks come in on Metal4 or Metal5 for the clock layer rule.
set west_low [expr {$band_floor + 10.0}]
set west_high [expr {$table_floor - 10.0}]
set middle [expr {($west_low + $west_high) / 2}]
place_pin -pin_name mgmt_clk -layer Metal5 -location [list 0.5 $middle] -pin_size {1.0 0.2}

# The core clock reaches the lanes, the band and the south strip, so its pin
# stands on the north edge near the middle of the lane row, where the tree's
# root lies, instead of a trunk of 1.7 mm from the west edge. It comes down
# the gap between the two descriptor halves, since the trunk keeps to Metal4
# and Metal5 and the tables own Metal4 (over the tables, the global route
# left the pin on TopMetal1 for 32 um in run T7).
set clock_x [snap [expr {[lindex $table_gaps 1] + $table_gap / 2}] 0.48]
if {[reserved_track $clock_x]} {
    set clock_x [expr {$clock_x + 0.48}]
}
place_pin -pin_name core_clk -layer Metal4 -location [list $clock_x [expr {$die_height - 0.5}]] -pin_size {0.2 1.0}
set_io_pin_constraint -pin_names [get_ports {spike_* reg_* core_rst_n mgmt_rst_n}] -region left:$west_low-$west_high
# The drain's idle flag is made in the band from the lanes' credits, the
# bus and the fetch stage, and read there by the self-test and the status
# register, so its pin stands on the east edge beside the band, between the
# east lane and the keep-out, and its register beside the pin (flow/place.tcl).
# Beside the other drain pins it lay 4.5 mm from its register, with two
# crossings of the lane row either side of it, and missed its 3.75 ns output
# budget by 0.76 ns at global route.
place_pin -pin_name drain_idle -layer Metal3 \
    -location [list [expr {$die_width - 0.5}] [snap [expr {$band_floor + 10.0}] 0.42]] -pin_size {1.0 0.2}
set drain_pins {}
foreach port [get_ports drain_*] {
    if {[get_name $port] ne "drain_idle"} {
        lappend drain_pins $port
    }
}
set_io_pin_constraint -pin_names $drain_pins -region right:4-[expr {$lane_y - 4.0}]
# The self-test's start, done and fail pins stand at the foot of the channel
# nearest the middle of the tables. The controller's state and table compare
# are placed in the band below the tables, and the flags' own gates go to the
# channel's mouth (flow/place.tcl), so each path into a flag crosses the lane
# row once. Left to the pin placer, the pins stood below the next channel
# east, 1.2 mm from the controller, and the path from the start sample ran up,
# 1 mm west along the band and back (6.5 ns at placement, run R4). The pins
# are 8 um apart, which leaves each register and its gates sites of their own
# for the padding rule (DPL-0033 near these registers in run R3).
set table_middle [expr {($core_x + [lindex $table_gaps end]) / 2}]
set lane_spans [lsort -real -index 0 [lmap inst $lanes {
    set box [$inst getBBox]
    list [microns [$box xMin]] [microns [$box xMax]]
}]]
set bist_x {}
foreach west [lrange $lane_spans 0 end-1] east [lrange $lane_spans 1 end] {
    set middle [expr {([lindex $west 1] + [lindex $east 0]) / 2}]
    if {$bist_x eq "" || abs($middle - $table_middle) < abs($bist_x - $table_middle)} {
        set bist_x $middle
    }
}
place_edge_pins {bist_done bist_start bist_fail} south [expr {$bist_x - 12.0}] [expr {$bist_x + 12.0}] Metal2
set_io_pin_constraint -pin_names [get_ports scan_*] -region bottom:*
place_pins -hor_layers {Metal3 Metal5} -ver_layers Metal2 -min_distance 1 -min_distance_in_tracks

# REPORT
puts [format "floorplan: die %.2f x %.2f um, keep-out %.2f um, lanes %.2f um apart from x %.2f y %.2f" \
    $die_width $die_height $keepout $lane_pitch $lane_x $lane_y]
puts [format "floorplan: placeable %.0f um2, cells %.0f um2" [placeable_area] [cell_area]]

write_db build/nufenen_pcg/2_floorplan.odb
