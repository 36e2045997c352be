# Olney-PWG back-end options of the router

ifndef OLNEY_TOOLS_BACKEND_MK
OLNEY_TOOLS_BACKEND_MK := 1

# Tree builder: laypnr spends skew on timing unless -max_skew bounds it, and
# takes the slew aims at the register pins from -max_slew and -max_sink_slew
CTS_ARGS = -max_skew $(CTS_MAX_SKEW) -max_slew $(CTS_MAX_SLEW) -max_sink_slew $(CTS_SINK_SLEW)

# Hold repair in the shift mode: -hold_missed_only pads only the ends that miss
# the margin, so the functional ends, padded already, and the paths through
# them stay as they are
SHIFT_HOLD_ARGS = -hold_missed_only

# Hold repair in the ECO: pad only the ends that miss the margin, and move no
# placed cell, so that the base's placement stays as it was around the repair
ECO_HOLD_ARGS = -hold_missed_only -skip_cell_moves -skip_placing_again

endif
