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
# between two reserved tracks. That phase also puts one strap of each net over
# the lane's column east of the banks.
set strap_width 2.20
set strap_pitch 46.08
set strap_offset [expr {20.16 - [microns [[[ord::get_db_block] getCoreArea] xMin]]}]
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with GROUND
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
    -spacing [expr {$strap_pitch / 2 - $strap_width}] -offset $strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2

# BANK GRID
define_pdn_grid -name banks -macro -cells RM_IHPSG13_2P_256x32_c2_bm_bist -grid_over_boundary \
    -voltage_domains CORE
add_pdn_stripe -grid banks -layer Metal5 -width 2.0 -pitch 12.0 -offset 3.0
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}

# The grid generator drops every via stack whose strap crosses an obstruction,
# even where the stack's Metal4 clears it, so the reserved tracks are lifted
# while it runs. Each strap is centred between two reserved tracks, and its
# stacks are two cuts wide, which keeps their Metal4 off the tracks.
lift_spike_tracks
pdngen
reserve_spike_tracks
write_db build/pcg_lane/4_pdn.odb
