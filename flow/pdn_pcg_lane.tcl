source flow/lib.tcl
read_kit
read_db build/pcg_lane/3_scan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Strap centres lie 20.16 um from the origin and then every half pitch, midway
# between two reserved tracks.
set strap_width 2.20
set strap_pitch 46.08
set strap_offset [expr {20.16 - [microns [[[ord::get_db_block] getCoreArea] xMin]]}]
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with GROUND
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
    -spacing [expr {$strap_pitch / 2 - $strap_width}] -offset $strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2


# BANK GRID
# The upright banks' Metal4 supply pins run east to west, across the core's
# TopMetal1 straps, which reach them through via stacks.
define_pdn_grid -name banks -macro -cells RM_IHPSG13_2P_256x32_c2_bm_bist -grid_over_boundary \
    -voltage_domains CORE
add_pdn_connect -grid banks -layers {Metal4 TopMetal1}

# The grid generator drops every via stack whose strap crosses an obstruction,
# even where the stack's Metal4 clears it, so the reserved tracks are lifted
# while it runs. Each strap is centred between two reserved tracks, and its
# stacks are two cuts wide, which keeps their Metal4 off the tracks.
lift_spike_tracks
pdngen
# GRID LINKS
# The rails stop at the banks, so the straps over each column of banks and
# those over the logic would form three grids of their own. Metal5 links
# across the whole lane join them, each midway between two rows, on a
# TopMetal1 via at every strap of its net. A link moves by whole rows until
# it clears the other net's Metal5 by 0.3 um.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set metal5 [$tech findLayer Metal5]
set topmetal1 [$tech findLayer TopMetal1]
set link_via [$tech findVia TopVia1EWNS]
set link_width [dbu 1.20]
set clearance [dbu 0.30]
set core [$block getCoreArea]
set row [dbu $rules_row_height]

proc metal5_boxes {net {vias_only 0}} {
    global metal5
    set boxes {}
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || (!$vias_only && [$wire getTechLayer] eq $metal5)} {
                lappend boxes [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
            }
        }
    }
    return $boxes
}

proc near {boxes x0 y0 x1 y1} {
    foreach box $boxes {
        if {[lindex $box 0] < $x1 && [lindex $box 2] > $x0 && [lindex $box 1] < $y1 && [lindex $box 3] > $y0} {
            return 1
        }
    }
    return 0
}

set links 0
foreach {net_name first} {VSS 10 VDD 30} {
    set net [$block findNet $net_name]
    set other [$block findNet [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]]
    set blocked [metal5_boxes $other]
    set own_vias [metal5_boxes $net 1]
    set straps {}
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [$wire getTechLayer] eq $topmetal1} {
                lappend straps [expr {([$wire xMin] + [$wire xMax]) / 2}]
            }
        }
    }
    set swire [odb::dbSWire_create $net ROUTED]
    for {set target $first} {[$core yMin] + ($target + 1) * $row < [$core yMax]} {incr target 40} {
        foreach step {0 1 -1 2 -2 3 -3 4 -4} {
            set center [expr {[$core yMin] + ($target + $step) * $row + $row / 2}]
            set low [expr {$center - $link_width / 2 - $clearance}]
            set high [expr {$center + $link_width / 2 + $clearance}]
            if {![near $blocked [$core xMin] $low [$core xMax] $high]} {
                odb::dbSBox_create $swire $metal5 [$core xMin] [expr {$center - $link_width / 2}] \
                    [$core xMax] [expr {$center + $link_width / 2}] STRIPE
                foreach x $straps {
                    # Over a bank the link can cross a via stack of its own
                    # net, which joins it already and whose cuts a new one
                    # would crowd.
                    if {![near $own_vias [expr {$x - [dbu 1.1]}] [expr {$center - [dbu 0.71]}] \
                        [expr {$x + [dbu 1.1]}] [expr {$center + [dbu 0.71]}]]} {
                        odb::dbSBox_create $swire $link_via $x $center STRIPE
                    }
                }
                incr links
                break
            }
        }
    }
}
puts "pdn: $links Metal5 links across the lane"

reserve_spike_tracks
write_db build/pcg_lane/4_pdn.odb
