# Olney-PWG base revision
include = "signoff/olney_pwg.limits.toml"
design = "design.json"

# Every time-out is multiplied by 6. The gate-level window runs of a routed
# netlist took up to 1,185 s against the command's 1,200 s (run 16), and the
# rtl check's proof, which passed in 67 min on the grade in run 28, gave up
# after about 100 min (the time-out at 3) on the base in run 28 and the timing
# ECO in run 29, under the load of a second sign-off, and went on by a second
# read of the RTL that left 2,777 registers unpaired (fault F24).
patience = 6

# build folder of the layout under judgement
[vars]
build = "build/olney_pwg"

[files]
synth = "$build/synth/olney_pwg.v"
def = "$build/final/olney_pwg.def"
gds = "$build/final/olney_pwg.gds"

[[mode]]
name = "func"
sdc = ["constraints/olney_pwg_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/olney_pwg_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["model/sram/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["model/sram/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["model/sram/fakeram7_64x28.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Low bits of the pose quaternion
[[allow]]
what = "unread_input"
names = ["pose_data[0]", "pose_data[1]", "pose_data[2]", "pose_data[32]", "pose_data[33]", "pose_data[34]", "pose_data[64]", "pose_data[65]", "pose_data[66]", "pose_data[96]", "pose_data[97]", "pose_data[98]"]
reason = "the pose quaternion is Q1.30 and the filter rounds it to Q1.26, so the three lowest bits of each component cannot change the result"

# Reset pins
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized in three stages in its own clock; cfg_rst_n also in core_clk for the register port's core side"

# Register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.request_q", "u_cfg_port.acknowledge_q"]
reason = "four-phase request and acknowledge of the register port, each through a two-flop synchronizer"

# Register port held access and read data
[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.write_q", "u_cfg_port.address_q", "u_cfg_port.write_data_q", "u_cfg_port.read_hold_q"]
reason = "held stable while the handshake is open and sampled only under the synchronized request or acknowledge"
