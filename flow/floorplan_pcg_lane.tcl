source flow/lib.tcl
read_kit
read_verilog build/pcg_lane/1_synth.v
link_design pcg_lane

# OUTLINE
# The four banks stand upright in pairs against the west and east edges, with
# their pins facing one logic region between them, so that no wire has to
# cross a bank. The banks set the height. The width gives the scan netlist's
# cells 47% of the free rows and, with a channel of 59.52 um, puts the lanes
# on the top's strap grid. The core stands two sites in from the sides and
# one row from the ends, so the rails end inside the outline and only the
# TopMetal1 straps become supply pins.
set lane_width 769.92
set lane_height 1417.50
set core_x 0.96
set core_y $rules_row_height
initialize_floorplan -site $rules_site \
    -die_area [list 0 0 $lane_width $lane_height] \
    -core_area [list $core_x $core_y [expr {$lane_width - $core_x}] [expr {$lane_height - $core_y}]]
make_kit_tracks

# BANKS
# The pins are on the south edge of the master, so R90 faces them east and
# MXR90 west, with each data bit at the same height on both sides. The two
# banks of a pair face each other across the logic, pair 0 in the south half
# and pair 1 in the north half, so that each bit of a pair's datapath runs
# straight across between its two banks.
# The halo keeps the cells' wells 1.8 um of p-well clear of the banks'.
set halo 3.0
set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    [insts_of_master RM_IHPSG13_2P_256x32_c2_bm_bist]]
set bank_master [[lindex $banks 0] getMaster]
set bank_width [microns [$bank_master getHeight]]
set bank_height [microns [$bank_master getWidth]]
set east_x [expr {$lane_width - $core_x - $bank_width}]
set upper_y [expr {$core_y + $bank_height + 2.0}]
# place_macro checks the outline before it turns a macro, so the banks are
# set in the database directly.
foreach inst $banks x [list $core_x $east_x $core_x $east_x] y [list $core_y $core_y $upper_y $upper_y] \
    orient {R90 MXR90 R90 MXR90} {
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
}
set logic_west [snap [expr {$core_x + $bank_width + $halo}] $rules_site_width]
set logic_east [expr {$east_x - $halo}]
foreach x [list $core_x [expr {$logic_east}]] {
    create_blockage -region [list $x $core_y [expr {$x + $bank_width + $halo}] [expr {$lane_height - $core_y}]]
}
cut_rows -halo_width_x $halo -halo_width_y 0

# RESERVED TRACKS
reserve_spike_tracks

# PINS
# The descriptor side enters through the north edge and the drain and scan
# side leaves through the south edge, both over the logic region. The north
# pins keep to the first 105 um of the region, because in the east lane the
# top's keep-out covers the north edge from 257.6 um on.
set north {}
foreach pattern {lane_id* core_clk core_rst_n desc_valid desc_data* desc_credit bist_*} {
    set names {}
    foreach port [get_ports $pattern] {
        lappend names [get_name $port]
    }
    lappend north {*}[lsort -dictionary $names]
}
place_edge_pins $north north [expr {$logic_west + 2.0}] [expr {$logic_west + 107.0}]
set south {}
foreach pattern {drain_* scan_*} {
    set names {}
    foreach port [get_ports $pattern] {
        lappend names [get_name $port]
    }
    lappend south {*}[lsort -dictionary $names]
}
place_edge_pins $south south [expr {$logic_west + 2.0}] [expr {$logic_east - 2.0}]

# REPORT
set placeable [placeable_area]
puts [format "floorplan: lane %.2f x %.2f um, logic region from x %.2f to %.2f um" \
    $lane_width $lane_height $logic_west $logic_east]
puts [format "floorplan: placeable %.0f um2, cells %.0f um2, utilization %.1f%%" \
    $placeable [cell_area] [expr {100.0 * [cell_area] / $placeable}]]

write_db build/pcg_lane/2_floorplan.odb
