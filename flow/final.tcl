source flow/lib.tcl
set level $::env(LEVEL)
read_level_kit $level
read_db build/$level/8_eco.odb

# FILL
# Decap cells are left out this late, because their Metal1 can meet the
# routed wires.
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect
check_placement

# VIEWS
write_db build/$level/9_final.odb
write_def build/$level/9_final.def
write_verilog build/$level/9_final.v
write_verilog -include_pwr_gnd build/$level/9_final_power.v
