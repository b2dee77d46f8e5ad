# Natron-TL layout settings for OpenROAD-flow-scripts

NATRON_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
NATRON_BUILD ?= $(NATRON_ROOT)/build/natron_tl
export NATRON_FLOW_DIR = $(NATRON_ROOT)/flow

# Design
export PLATFORM = asap7
export DESIGN_NAME = natron_tl
export DESIGN_NICKNAME = natron_tl
export VERILOG_FILES = $(NATRON_ROOT)/rtl/natron_tl.sv
export SYNTH_NETLIST_FILES = $(NATRON_BUILD)/synth/natron_tl.v
export SDC_FILE = $(NATRON_ROOT)/constraints/natron_tl.func.sdc
export WORK_HOME = $(NATRON_BUILD)/orfs

# Libraries
# LVT is the base threshold. SLVT is loaded for the repair steps only, which swap thresholds on late paths.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# Repair at both corners, setup at the slow one and hold at both
# The register files have a typical view only, so the same view serves both corners.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export HOLD_SLACK_MARGIN = 15

# The plain flop with Q has no scan twin, and the scan swap maps DFFHQN onto SDFH.
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*

# Floorplan
# The outline holds the synthesis at 54% utilization, with the east and west sides 1.3 times the others
# (flow/outline.tcl prints these figures for a netlist). It was sized again when the completion staging
# buffer and the reset bridges raised the count from 72,202 to 79,648 cells. The die has stayed fixed since,
# because the die-area goal leaves no room. The core fills the die, so that the cells of release 1.4 still
# start within 1% of 54% utilization.
export DIE_AREA = 0 0 145.368 188.460
export CORE_AREA = 0.000 0.000 145.368 188.460
export FOOTPRINT_TCL = $(NATRON_ROOT)/flow/pins.tcl
export POST_FLOORPLAN_TCL = $(NATRON_ROOT)/flow/floorplan.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Macros
export MACRO_PLACEMENT_TCL = $(NATRON_ROOT)/flow/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(NATRON_ROOT)/flow/macro_tracks.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# Power grid
export PDN_TCL = $(NATRON_ROOT)/flow/pdn.tcl

# Placement
export PLACE_DENSITY = 0.64
export BUFFER_PORTS_ARGS = -buffer_cell BUFx3_ASAP7_75t_L
export PRE_GLOBAL_PLACE_TCL = $(NATRON_ROOT)/flow/clock_cells.tcl
export POST_GLOBAL_PLACE_TCL = $(NATRON_ROOT)/flow/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(NATRON_ROOT)/flow/fence_buffers.tcl
export POST_DETAIL_PLACE_TCL = $(NATRON_ROOT)/flow/place_done.tcl
export TNS_END_PERCENT = 100

# Clock trees
# A trunk of placed buffers feeds the tl_clk taps, and the tree tool builds only below them. Its arguments name
# nets of the netlist, so flow/clock_trunk.tcl sets CTS_ARGS. Timing repair waits for the post-tree hook,
# which reads the constraints again once the tree exists.
export PRE_CTS_TCL = $(NATRON_ROOT)/flow/clock_trunk.tcl
export POST_CTS_TCL = $(NATRON_ROOT)/flow/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export NATRON_SDC = $(NATRON_ROOT)/constraints/natron_tl.func.sdc
export NATRON_SHIFT_SDC = $(NATRON_ROOT)/constraints/natron_tl.shift.sdc

# Routing
# The repair after global routing times the functional mode alone and may remove a port's buffer or a
# buffer that only scan shift hold needs, so a hook restores the port buffers and keeps both kinds first.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(NATRON_ROOT)/flow/port_buffers.tcl

# Final report and GDS
# The register files have no layout, so their cells stream empty.
export PRE_FINAL_REPORT_TCL = $(NATRON_ROOT)/flow/final_rc.tcl
export GDS_ALLOW_EMPTY = fake.*
