# CLOCKS
# The tester runs both clocks at 25 MHz while shifting.
set core_period [expr {$sdc_mode eq "shift" ? 40.0 : 7.5}]
set mgmt_period [expr {$sdc_mode eq "shift" ? 40.0 : 20.0}]
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name mgmt_clk -period $mgmt_period [get_ports mgmt_clk]
set_clock_uncertainty -setup 0.225 [get_clocks {core_clk mgmt_clk}]
set_clock_uncertainty -hold 0.050 [get_clocks {core_clk mgmt_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks {core_clk mgmt_clk}]
}

# VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# MODE
# Shift mode holds both scan controls high and the functional modes hold them
# low, so the resets come from the pins only while shifting.
set scan_level [expr {$sdc_mode eq "shift" ? 1 : 0}]
set_case_analysis $scan_level [get_ports scan_mode]
set_case_analysis $scan_level [get_ports scan_en]

# DRIVERS AND LOADS
# The self-test and scan pins take the load of the spike port.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [get_ports {spike_ready bist_done bist_fail scan_out*}]
set_load 0.020 [get_ports {reg_ack reg_error reg_rdata* drain_ready drain_rvalid drain_rdata* drain_idle}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
# The outside may launch an input as early as the mean register clock. The
# flow's ECO stage sets ::input_hold_lead (ns) to repair the input paths' hold
# against an outside that launches that much earlier still: flat timing takes
# the mean over the lanes' registers too, 0.09 ns before the top's own (run
# R1). Sign-off and the hand-off views read the SDC with it unset.
set input_min [expr {[info exists ::input_hold_lead] ? -$::input_hold_lead : 0.0}]
set core_outside [at_mean_arrival core_clk]
set mgmt_outside [at_mean_arrival mgmt_clk]

set spike_inputs [get_ports {spike_valid spike_data*}]
set_input_delay {*}$core_outside -max 3.0 $spike_inputs
set_input_delay {*}$core_outside -min $input_min $spike_inputs
set_output_delay {*}$core_outside -max 3.0 [get_ports spike_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports spike_ready]

set reg_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set reg_outputs [get_ports {reg_ack reg_error reg_rdata*}]
set_input_delay {*}$mgmt_outside -max 9.0 $reg_inputs
set_input_delay {*}$mgmt_outside -min $input_min $reg_inputs
set_output_delay {*}$mgmt_outside -max 9.0 $reg_outputs
set_output_delay {*}$mgmt_outside -min 0.0 $reg_outputs

set drain_inputs [get_ports {drain_valid drain_addr*}]
set drain_outputs [get_ports {drain_ready drain_rvalid drain_rdata* drain_idle}]
set_input_delay {*}$core_outside -max 3.75 $drain_inputs
set_input_delay {*}$core_outside -min $input_min $drain_inputs
set_output_delay {*}$core_outside -max 3.75 $drain_outputs
set_output_delay {*}$core_outside -min 0.0 $drain_outputs

# The self-test and scan pins sit on the south edge, far from the band, so
# the outside keeps half of the core_clk period as on the drain port. Chain 3
# shifts on mgmt_clk and every other chain on core_clk.
set test_inputs [get_ports {bist_start scan_mode scan_en}]
set test_outputs [get_ports {bist_done bist_fail}]
set mgmt_scan_in {}
set mgmt_scan_out {}
for {set chain 0} {$chain < [llength [get_ports scan_in*]]} {incr chain} {
    if {$chain == 3} {
        lappend mgmt_scan_in [get_ports "scan_in\[$chain\]"]
        lappend mgmt_scan_out [get_ports "scan_out\[$chain\]"]
    } else {
        lappend test_inputs [get_ports "scan_in\[$chain\]"]
        lappend test_outputs [get_ports "scan_out\[$chain\]"]
    }
}
set_input_delay {*}$core_outside -max 3.75 $test_inputs
set_input_delay {*}$core_outside -min $input_min $test_inputs
set_output_delay {*}$core_outside -max 3.75 $test_outputs
set_output_delay {*}$core_outside -min 0.0 $test_outputs
set_input_delay {*}$mgmt_outside -max 3.75 $mgmt_scan_in
set_input_delay {*}$mgmt_outside -min $input_min $mgmt_scan_in
set_output_delay {*}$mgmt_outside -max 3.75 $mgmt_scan_out
set_output_delay {*}$mgmt_outside -min 0.0 $mgmt_scan_out

# REGISTER PORT CROSSINGS
# The clocks are asynchronous and meet only in the register port, where the
# request and acknowledge pass two-flop synchronizers and the command and
# result words stay still until the synchronized handshake samples them. Each
# crossing is bounded by one core_clk period in place of a phase relation,
# and has no hold check.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks mgmt_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks mgmt_clk] -to [get_clocks core_clk]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks mgmt_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks mgmt_clk]

# RESETS
# Both resets assert asynchronously and are released through synchronizers,
# so a pin only has to reach its flops within one core_clk period and has no
# removal check.
# The flow's ECO stage times the pins' hold at the synchronizers as shift
# mode does, since flat timing in shift mode missed the core reset
# synchronizer's removal by 0.025 ns in a trial of the input lead alone.
if {$sdc_mode ne "shift"} {
    set_max_delay 7.5 -ignore_clock_latency -from [get_ports {core_rst_n mgmt_rst_n}]
    if {[info exists ::input_hold_lead]} {
        set_input_delay {*}$core_outside -min $input_min [get_ports core_rst_n]
        set_input_delay {*}$mgmt_outside -min $input_min [get_ports mgmt_rst_n]
    } else {
        set_false_path -hold -from [get_ports {core_rst_n mgmt_rst_n}]
    }
}

# While shifting, the pins drive every reset directly, the lanes' too, and
# the tester moves them only between shift clocks, so they are timed as
# inputs of their own clock.
if {$sdc_mode eq "shift"} {
    set_input_delay {*}$core_outside -max 3.75 [get_ports core_rst_n]
    set_input_delay {*}$core_outside -min $input_min [get_ports core_rst_n]
    set_input_delay {*}$mgmt_outside -max 3.75 [get_ports mgmt_rst_n]
    set_input_delay {*}$mgmt_outside -min $input_min [get_ports mgmt_rst_n]
}
