# Olney-PWG 1,056 MHz grade
include = "signoff/olney_pwg_fast.limits.toml"
design = "$build/design.json"

# Time-outs tripled as for the base (run 16): the gate-level window runs of a
# routed netlist took up to 1,185 s against the command's 1,200 s
patience = 3

# build folder of the layout under judgement
[vars]
build = "build/olney_pwg_fast"

[files]
synth = "$build/synth/olney_pwg.v"
def = "$build/final/olney_pwg.def"
gds = "$build/final/olney_pwg.gds"

[[mode]]
name = "func"
sdc = ["constraints/olney_pwg_fast_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/olney_pwg_fast_shift.sdc"]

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
