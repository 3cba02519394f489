source flow/lib.tcl
read_kit
read_verilog build/pcg_lane/1_synth.v
link_design pcg_lane

# OUTLINE
# The outline gives the scan netlist's cells 47% of the free rows, at a width
# that keeps the die near 1.6 to 1. The core stands two sites in from the
# sides and one row from the ends, so the rails end inside the outline and
# only the TopMetal1 straps become supply pins.
set lane_width 789.12
set lane_height 1387.26
set core_x 0.96
set core_y $rules_row_height
initialize_floorplan -site $rules_site \
    -die_area [list 0 0 $lane_width $lane_height] \
    -core_area [list $core_x $core_y [expr {$lane_width - $core_x}] [expr {$lane_height - $core_y}]]
make_kit_tracks

# BANKS
# Two pairs of banks stand back to back at the lane's west and south edges,
# and each pair faces its own interface strip. The pins are on the south edge
# of the master, so R0 faces down and MX faces up. Each R0 bank stands 1.26 um
# above its strip, because the strip's top rail would otherwise run under the
# bank, where no via stack can reach it. Every bank's blockage fills the
# sliver of row above it.
set banks [insts_of_master RM_IHPSG13_2P_256x32_c2_bm_bist]
set bank_master [[lindex $banks 0] getMaster]
set bank_width [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]
set row $rules_row_height
set strip_rows 16
set pin_gap 1.26
set halo 2.0

proc row_above {y} {
    global core_y rules_row_height
    return [expr {$core_y + [snap [expr {$y - $core_y}] $rules_row_height]}]
}

set bottom_pair $core_y
set bottom_strip [row_above [expr {$bottom_pair + $bank_height}]]
set lower_pair [expr {$bottom_strip + $strip_rows * $row + $pin_gap}]
set upper_pair [row_above [expr {$lower_pair + $bank_height}]]
set upper_strip [row_above [expr {$upper_pair + $bank_height}]]
set top_bank [expr {$upper_strip + $strip_rows * $row + $pin_gap}]
set logic_floor [row_above [expr {$top_bank + $bank_height}]]

foreach inst $banks y [list $top_bank $upper_pair $lower_pair $bottom_pair] orient {R0 MX R0 MX} {
    place_macro -macro_name [$inst getName] -location [list $core_x $y] -orientation $orient -exact
    create_blockage -region [list $core_x $y [expr {$core_x + $bank_width + $halo}] [row_above [expr {$y + $bank_height}]]]
}
set column_west [snap [expr {$core_x + $bank_width + $halo}] $rules_site_width]
cut_rows -halo_width_x $halo -halo_width_y 0

# RESERVED TRACKS
reserve_spike_tracks

# PINS
# The descriptor side enters at the west end of the north edge, and the drain
# and scan side leaves through the foot of the column east of the banks, with
# the scan pins on Metal2 below the drain pins' Metal4 for want of tracks.
set north {}
foreach pattern {lane_id* core_clk core_rst_n desc_valid desc_data* desc_credit bist_*} {
    set names {}
    foreach port [get_ports $pattern] {
        lappend names [get_name $port]
    }
    lappend north {*}[lsort -dictionary $names]
}
place_edge_pins $north north 2.0 198.0
foreach {pattern layer} {drain_* Metal4 scan_* Metal2} {
    set names {}
    foreach port [get_ports $pattern] {
        lappend names [get_name $port]
    }
    place_edge_pins [lsort -dictionary $names] south [expr {$column_west + 1.0}] [expr {$lane_width - 1.5}] $layer
}

# REPORT
set placeable [placeable_area]
puts [format "floorplan: lane %.2f x %.2f um, column %.2f um wide, logic floor at %.2f um" \
    $lane_width $lane_height [expr {$lane_width - $column_west}] $logic_floor]
puts [format "floorplan: placeable %.0f um2, cells %.0f um2, utilization %.1f%%" \
    $placeable [cell_area] [expr {100.0 * [cell_area] / $placeable}]]

write_db build/pcg_lane/2_floorplan.odb
