source flow/lib.tcl
read_level_kit nufenen_pcg
read_db build/nufenen_pcg/3_scan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The straps keep the lanes' pitch and positions, so over each lane they lie
# on its own supply pins. They stop at the keep-out.
set strap_width 2.20
set strap_pitch 46.08
set strap_offset [expr {20.16 - [microns [[[ord::get_db_block] getCoreArea] xMin]]}]
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with GROUND
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
    -spacing [expr {$strap_pitch / 2 - $strap_width}] -offset $strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2

# TABLE GRID
define_pdn_grid -name tables -macro -grid_over_boundary -voltage_domains CORE \
    -cells {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
add_pdn_stripe -grid tables -layer Metal5 -width 2.0 -pitch 12.0 -offset 3.0
add_pdn_connect -grid tables -layers {Metal4 Metal5}
add_pdn_connect -grid tables -layers {Metal5 TopMetal1}

# The grid generator drops every via stack whose strap crosses an obstruction,
# even where the stack's Metal4 clears it, so the reserved tracks are lifted
# while it runs. Each strap is centred between two reserved tracks, and its
# stacks are two cuts wide, which keeps their Metal4 off the tracks.
lift_spike_tracks
pdngen

# LANE STRAPS
# The grid generator stops the core straps 0.13 um short of every macro and
# builds none on a lane's supply pins, so each pin gets a strap of the same
# width that runs 1 um past the lane's south and north edges and so overlaps
# the core straps at both (else TopMetal1 spacing, TM1.b, breaks in each gap).
set overlap [dbu 1.0]
set block [ord::get_db_block]
set top_layer [[ord::get_db_tech] findLayer TopMetal1]
foreach inst [insts_of_master pcg_lane] {
    set origin_x [lindex [$inst getOrigin] 0]
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {POWER GROUND}} {
            continue
        }
        set swire [odb::dbSWire_create [$iterm getNet] ROUTED]
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[$shape getTechLayer] eq $top_layer} {
                    odb::dbSBox_create $swire $top_layer [expr {$origin_x + [$shape xMin]}] [expr {[$box yMin] - $overlap}] \
                        [expr {$origin_x + [$shape xMax]}] [expr {[$box yMax] + $overlap}] STRIPE
                }
            }
        }
    }
}

reserve_spike_tracks

write_db build/nufenen_pcg/4_pdn.odb
