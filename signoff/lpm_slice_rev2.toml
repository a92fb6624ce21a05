# revision 2 at 1.0 GHz, laid out from its patched RTL through the whole flow
include = ["signoff/lpm_slice.limits.toml", "signoff/power_sources.toml"]
design = "build/rev2/design.json"

[files]
synth = "build/rt/synth/lpm_slice.v"
def = "build/rt/orfs/results/asap7/lpm_slice/base/6_final.def"
gds = "build/rt/orfs/results/asap7/lpm_slice/base/6_final.gds"

[[allow]]
what = "unread_input"
names = ["upd_data[63]"]
reason = "bit 63 of the update word is ignored on input; the queue stores its own parity of bits 62 to 0 there"

# the seven-layer technology that the layout is made with, built by make platform
[platform]
lef = ["build/platform/asap7/lef/asap7_tech_1x_201209.lef",
       "build/platform/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
       "build/platform/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
       "build/platform/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]

[[mode]]
name = "func"
sdc = ["constraints/lpm_slice_func.sdc", "constraints/lpm_slice_common.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lpm_slice_shift.sdc", "constraints/lpm_slice_common.sdc"]

# every port: the driver and load of the specification's port budgets
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# scan ports, timed from the chain's clock once the chains are stitched
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# scan shift at 100 MHz keeps the functional budgets, so the tightest one holds for every port
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched into eight chains after global placement; the RTL leaves scan_in unread and ties scan_out low"

# shift mode: test_mode selects the raw reset pins, and the chains shift through the scan muxes
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_core_n", "rst_ctl_n"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives both resets as synchronous inputs"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n", "rst_ctl_n"]
reason = "outside pins, each released through a two-stage reset synchronizer in every domain that takes it"

[[crossing]]
scheme = "synchroniser"
from = ["u_queue.write_gray", "u_queue.read_gray"]
reason = "Gray-coded queue pointers, each through a two-flop synchronizer in the reading clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_queue.flush_request", "u_queue.flush_ack"]
reason = "queue flush request and acknowledge levels"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request_ctl", "u_regs.ack_core"]
reason = "four-phase request and acknowledge levels of the register port"

[[crossing]]
scheme = "synchroniser"
from = ["u_updater.init_done"]
reason = "init_done level, raised once the tree is initialised, through a two-flop synchronizer in clk_ctl"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset.ctl_closed"]
reason = "control side closure level, raised once a core reset is seen on clk_ctl"

[[crossing]]
scheme = "qualified"
from = ["u_regs.write_ctl", "u_regs.addr_ctl", "u_regs.wdata_ctl", "u_regs.rdata_core"]
reason = "register access, address, write data and read data are held stable while the synchronized request or acknowledge level is high"

[power]
workload = "test=workload"
