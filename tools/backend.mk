# Olney-PWG back-end options of the router

ifndef OLNEY_TOOLS_BACKEND_MK
OLNEY_TOOLS_BACKEND_MK := 1

# Tree builder: laypnr spends skew on timing unless -max_skew bounds it, and
# takes the slew aims at the register pins from -max_slew and -max_sink_slew
CTS_ARGS = -max_skew $(CTS_MAX_SKEW) -max_slew $(CTS_MAX_SLEW) -max_sink_slew $(CTS_SINK_SLEW)

endif
