include = "signoff/pcg_lane.limits.toml"
design = "designs/pcg_lane.json"

# The lane's build folder; -D lane=FOLDER judges a kept copy of a run.
[vars]
lane = "build/pcg_lane"

[files]
synth = "$lane/1_synth.v"
odb = "$lane/9_final.odb"
gds = "$lane/9_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The tables of the top stand in the bench around the lane.
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/pcg_lane_func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/pcg_lane_bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pcg_lane_shift.sdc"]

# The reset comes from a register of the top, so it is timed for recovery
# and removal; two thirds of the period stay inside the lane for its tree.
[[timing.port]]
name = "core_rst_n"
input_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"

# The lane number comes from tie cells beside the lane's pins.
[[timing.port]]
name = "lane_id*"
input_ns = [0.0, 0.5]
driver = "sg13g2_buf_4"

# The other ports face registers of the top across the die. The lane keeps
# a third of the period, which leaves the top's wire two thirds.
[[timing.port]]
name = "*"
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

# The self-test with a stuck read data bit in two banks of the lane. It
# forces a macro output through a probe bound into the kit's macros, so it
# runs beside the bench and not in the gate simulations.
[[extra_bench]]
top = "nufenen_pcg_tb"
files = [
    "rtl/common/pcg_reset_sync.sv",
    "rtl/common/pcg_sram_1p_256x32.sv",
    "rtl/common/pcg_sram_1p_256x64.sv",
    "rtl/top/pcg_reset_ctrl.sv",
    "rtl/top/pcg_spike_in.sv",
    "rtl/top/pcg_fetch.sv",
    "rtl/top/pcg_key_mix.sv",
    "rtl/top/pcg_desc_bus.sv",
    "rtl/top/pcg_reg_mgmt.sv",
    "rtl/top/pcg_reg_core.sv",
    "rtl/top/pcg_drain_front.sv",
    "rtl/top/pcg_bist_ctrl.sv",
    "rtl/top/nufenen_pcg.sv",
    "tb/pcg_model_pkg.sv",
    "tb/nufenen_pcg_tb.sv",
    "tb/pcg_stuck_probes.sv",
]
plusargs = ["+test=bist_fault"]
timescale = "1ns/1ps"
