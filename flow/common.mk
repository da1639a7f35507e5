# Settings shared by both levels, by stage

export PLATFORM = asap7
export FLOW_SCRIPTS = $(PROJECT_ROOT)/flow/scripts

# The functional constraints hold scan_en low unless this is set. The flow's sessions keep it
# free, so that repair sees the shift paths and the scan enable's tree.
export FLOW_SCAN_EN_FREE = 1

# Synthesis at the slow corner
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 1111
export ABC_AREA = 0
export SYNTH_ARGS = -noabc
export SYNTH_MEMORY_MAX_BITS = 65536

# The stock FAx1/HAxp5 adder map was slower than plain gates at this clock
export ADDER_MAP_FILE =

# Corners for placement and repair
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIB_FILES) $(PARTITION_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIB_FILES) $(PARTITION_FAST_LIB)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_LIB_FILES) $(PARTITION_TYPICAL_LIB)

# Floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan.tcl
export IO_CONSTRAINTS = $(FLOW_SCRIPTS)/pins.tcl
export PLACE_AREA_GROWTH = 5
export TAPCELL_TCL = $(FLOW_SCRIPTS)/tapcell.tcl
export TAP_DISTANCE = 25
export MIN_ROUTING_LAYER = M2

# Placement
export IO_PLACER_H = $(PIN_LAYERS_HORIZONTAL)
export IO_PLACER_V = $(PIN_LAYERS_VERTICAL)
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks -corner_avoidance 2
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/supply_connect.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/supply_connect.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Electrical repair aims 15% inside the slew and load limits: the routed wires of a net that
# repair had left at its estimate went 1% over at the fast corner (R13, 94 loads on one BUFx10)
export SLEW_MARGIN = 15
export CAP_MARGIN = 15
export SKIP_REPORT_METRICS = 1

# Detailed routing: 20 iterations at most. On the partition the last markers stood unchanged from
# the 17th to the 43rd iteration while each took up to ten minutes (R09); what is left is listed.
export DETAILED_ROUTE_END_ITERATION = 20

# Clock tree; timing is repaired in POST_CTS_TCL once the SDC has been read against the tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_repair.tcl
export FLOW_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 5
