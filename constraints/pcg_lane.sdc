# CLOCK
set core_period [expr {$sdc_mode eq "shift" ? 40.0 : 7.5}]
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.225 [get_clocks core_clk]
set_clock_uncertainty -hold 0.050 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks core_clk]
}

# VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# MODE
# Shift mode holds the scan enable high and the functional modes hold it low.
set_case_analysis [expr {$sdc_mode eq "shift" ? 1 : 0}] [get_ports scan_en]

# DRIVERS AND LOADS
# Outputs see one repeater of the top and about 100 um of its wire.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# PORT BUDGETS
# Every bus port faces a top register or pin up to 2.5 mm away, so the top's
# side takes 5.0 ns of the core_clk period and the lane keeps 2.5 ns for the
# registers at its pins. The same budgets hold in shift mode.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set inputs [get_ports {desc_valid desc_data* drain_valid drain_addr* bist_en bist_valid bist_write bist_port bist_addr* bist_data scan_en scan_in*}]
set outputs [get_ports {desc_credit drain_rvalid drain_rdata* drain_ready bist_fail scan_out*}]
set_input_delay {*}$outside -max 5.0 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 5.0 $outputs
set_output_delay {*}$outside -min 0.0 $outputs

# The lane reset is released on a core_clk edge by a top register beside the
# pin, so its recovery and removal are timed like an input. The top's side
# takes 2.0 ns and the lane keeps the rest for the tree to every reset flop.
set_input_delay {*}$outside -max 2.0 [get_ports core_rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports core_rst_n]

# The lane number comes from tie cells beside the pins and never changes, so
# it gets only a short budget.
set_input_delay {*}$outside -max 0.5 [get_ports lane_id*]
set_input_delay {*}$outside -min 0.0 [get_ports lane_id*]
