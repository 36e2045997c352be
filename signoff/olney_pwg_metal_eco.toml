# Olney-PWG metal ECO revision
include = "signoff/olney_pwg_eco.limits.toml"
design = "$build/metal/design.json"

# Time-outs tripled as for the other revisions (run 16)
patience = 3

# build folder of the base layout; the timing ECO writes under its eco/ folder
# and the metal ECO under metal/
[vars]
build = "build/olney_pwg"

# the patched RTL's synthesized netlist is the reference of the functional change
[files]
synth = "$build/metal/synth/olney_pwg.v"
def = "$build/metal/final/olney_pwg.def"
gds = "$build/metal/final/olney_pwg.gds"

# the timing ECO's constraints, patched by make
[[mode]]
name = "func"
sdc = ["$build/eco/constraints/olney_pwg_func.sdc"]

[[mode]]
name = "shift"
sdc = ["$build/eco/constraints/olney_pwg_shift.sdc"]

# routed timing ECO: only metal and via layers may change, the tree, pins and
# outline stay, and M8 and M9 carry only the power grid
[frozen]
start = "$build/eco/final/olney_pwg.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]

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

# nets rerouted: about 55 that the patch touches, bounded with room for a
# buffer on a long patch wire
[[goal]]
figure = "nets_rerouted"
max = 100

# every path met setup in the timing ECO, so none may fail after the patch
[[goal]]
figure = "setup_slack_ns"
min = 0
