# Olney-PWG layout margins

# Keep 120 ps of the cycle free on every path into the register port's read
# data. A metal fix of the register map adds a gate ahead of these registers,
# and the read-data paths are among the longest of the block. The flow reads
# this file beside the functional constraints; sign-off does not.
set_max_delay 921.6 -to [get_pins {u_reg_file.reg_rdata*/D}]
