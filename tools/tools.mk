# Olney-PWG tool command lines

ifndef OLNEY_TOOLS_MK
OLNEY_TOOLS_MK := 1

NUM_CORES ?= 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# Synthesis: gatesyn runs tools/synth.tcl on the SS views
SYNTH_VT ?= L R
SYNTH = gatesyn tools/synth.tcl

# Layout stages: laypnr runs each flow/ script in its Tcl shell
ROUTER = laypnr -threads $(NUM_CORES) -no_init -exit

# Stage logs: fail on a constraint that matched nothing or was dropped
LOG_CHECK = tools/hooks/check_log.sh

# Pictures: OpenROAD's GUI, drawn off screen from the DEF
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_init -threads $(NUM_CORES) -exit

# Floorplan picture: the GUI's display controls, heat maps and labels work
# only in a session started with -gui
FLOORPLAN_PICTURE = QT_QPA_PLATFORM=offscreen openroad -gui -no_init -threads $(NUM_CORES) -exit

# Equivalence: gatesyn writes the reference, eqcheck proves the netlist
EQ_RUN = tools/eqcheck/run_eqcheck.sh
# and a layout netlist against a synthesized one of the same RTL
EQ_RUN_NETLISTS = tools/eqcheck/run_eqcheck_netlists.sh

endif
