include = "signoff/nufenen_pcg.limits.toml"
design = "design.json"
patience = 3

# The build folders; -D top=FOLDER and -D lane=FOLDER judge kept copies of
# runs.
[vars]
top = "build/nufenen_pcg"
lane = "build/pcg_lane"

[files]
synth = "$top/1_synth.v"
odb = "$top/9_final.odb"
gds = "$top/9_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "pcg_lane"
lef = "$lane/pcg_lane.lef"
gds = "$lane/9_final.gds"
lib = { slow = "$lane/pcg_lane_slow.lib", typical = "$lane/pcg_lane_typ.lib", fast = "$lane/pcg_lane_fast.lib" }

# The kit's extra rules are left out of the top's DRC, as at a release of
# over 10,000 cells. Over the top's flat layout two of their decks ran for
# more than 1 h 45 min without ending (run T4), longer than a sign-off run
# can wait. The lane's sign-off runs them, and its GDS is the one the top
# places four times. The main deck, the well deck and the front-end tables
# run in full.
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/nufenen_pcg_func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/nufenen_pcg_bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nufenen_pcg_shift.sdc"]

# Shift mode keeps the functional budgets of the locked interfaces.
[[timing.port]]
name = "spike_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "drain_*"
modes = ["shift"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]
driver = "sg13g2_buf_4"
load_ff = 20

# Self-test and scan pins on the south edge keep half a core_clk period
# outside, as the drain port does.
[[timing.port]]
name = "bist_*"
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]
driver = "sg13g2_buf_4"
load_ff = 10

# While shifting, the resets are inputs of their clocks like the scan pins.
[[timing.port]]
name = "*_rst_n"
modes = ["shift"]
input_ns = [0.0, 3.75]
driver = "sg13g2_buf_4"

# Clocks and resets carry no budget in the functional modes, only the driver.
[[timing.port]]
name = "*_clk"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "*_rst_n"
driver = "sg13g2_buf_4"

# REGISTER PORT CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["core_ack", "req_q"]
reason = "the four-phase request and acknowledge of the register port, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["hold_write", "hold_addr", "hold_wdata"]
reason = "command words held still on mgmt_clk while the request is high; the core side takes them once its synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["core_rdata", "core_error"]
reason = "result words held still on core_clk while the acknowledge is high; the management side takes them once its synchronized acknowledge rises"

# RESETS
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset.u_core_sync.stages"]
modes = ["func", "bist"]
reason = "asserted asynchronously and released through a two-flop synchronizer on core_clk"

[[crossing]]
scheme = "reset"
from = ["mgmt_rst_n"]
to = ["u_reset.u_mgmt_sync.stages"]
modes = ["func", "bist"]
reason = "asserted asynchronously and released through a two-flop synchronizer on mgmt_clk"

# The spike link's format leaves bits 23:16 unused.
[[allow]]
what = "unread_input"
names = ["spike_data[16]", "spike_data[17]", "spike_data[18]", "spike_data[19]", "spike_data[20]", "spike_data[21]", "spike_data[22]", "spike_data[23]"]
reason = "bits 23:16 of a spike word carry nothing, as the interface specifies"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

# The self-test with a stuck read data bit in a lane bank and in each kind
# of table. It forces a macro output through a probe bound into the kit's
# macros, so it runs beside the bench and not in the gate simulations.
[[extra_bench]]
top = "nufenen_pcg_tb"
files = ["tb/pcg_model_pkg.sv", "tb/nufenen_pcg_tb.sv", "tb/pcg_stuck_probes.sv"]
plusargs = ["+test=bist_fault"]
timescale = "1ns/1ps"
