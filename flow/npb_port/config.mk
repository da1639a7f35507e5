# Port partition npb_port

export DESIGN_NAME = npb_port
export DESIGN_NICKNAME = npb_port

include $(PROJECT_ROOT)/flow/common.mk

# Synthesis
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/npb_pkg.sv $(filter-out %/npb_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
export SDC_FILE = $(PROJECT_ROOT)/constraints/npb_port.func.sdc

# Floorplan: 58% of the core. The partition is taller than the plan's 88 by 68 um, so that four
# of them fit along the south edge of the top's 3:2 die at the measured cell area.
export CORE_UTILIZATION = 58
export CORE_ASPECT_RATIO = 0.9
export CORE_MARGIN = 0.54

# Pins, west to east and south to north within each edge
export PINS_NORTH = cfg_* st_* cb_even_* cb_odd_* tt_* hr_* rel_*
export PINS_SOUTH = lc_*
export PINS_WEST = scan_in* test_mode rst_lnk_n core_rst clk_core div_sync lnk_hold scan_en scan_out*
export PINS_EAST =
export PIN_LAYERS_VERTICAL = M3 M5
export PIN_LAYERS_HORIZONTAL = M4

# Power grid, supply pins on the M5 straps
export PDN_TCL = $(FLOW_SCRIPTS)/pdn_port.tcl

# Routing
export MAX_ROUTING_LAYER = M5
export MIN_CLK_ROUTING_LAYER = M4

# Placement; the divide-by-2 gate is fixed beside the clk_core pin first
export PLACE_DENSITY = 0.65
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/clock_entry.tcl
export CLOCK_ENTRY_DISTANCE = 10
