# Links the top and its lanes from each level's final netlist and reads every
# level's extracted parasitics, for one corner and one mode.
set corner $::env(CORNER)
set mode $::env(MODE)
set out [expr {[info exists ::env(SIGNOFF_OUT)] ? $::env(SIGNOFF_OUT) : "build/signoff"}]
set condition [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]

proc need {file} {
    if {![file exists $file]} {
        puts "FAIL  $file is missing"
        exit 1
    }
    return $file
}

# LIBRARIES
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty [need $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$condition.lib]
foreach name {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_liberty [need $kit/sg13g2_sram/lib/${name}_[string map {m40C m55C} $condition].lib]
}

# NETLISTS
read_verilog [need $out/pcg_lane/layout/final.v]
read_verilog [need $out/nufenen_pcg/layout/final.v]
link_design nufenen_pcg
set lanes [get_cells -filter "ref_name == pcg_lane" *]
if {[llength $lanes] == 0} {
    puts "FAIL  no lane in the top's netlist"
    exit 1
}

# PARASITICS
# The top's file holds its own nets, and each lane's copy gets the lane's file
# under its instance name.
read_spef [need $out/nufenen_pcg/parasitics/$condition.spef]
foreach lane $lanes {
    read_spef -path [get_name $lane] [need $out/pcg_lane/parasitics/$condition.spef]
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc [need constraints/nufenen_pcg_$mode.sdc]
