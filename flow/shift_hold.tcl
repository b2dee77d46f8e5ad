# Scan shift hold after the routing repair

# The repair after global routing times the functional mode only, and it removes or shrinks buffers that
# only shift needed. A layout of 1763b34 then missed shift hold by up to 43 ps at 263 endpoints at SS,
# on paths from the link-side inputs. Repair shift hold once more on the global-route parasitics, then
# route the changed nets and write the route guides again.
global_route -start_incremental
set_mode shift
source $::env(NATRON_SHIFT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
repair_timing_helper -hold

# Read the functional constraints back for the later stages
set_mode func
define_scene func_slow -mode func -liberty $::env(SLOW_LIB_FILES)
define_scene func_fast -mode func -liberty $::env(FAST_LIB_FILES)
source $::env(NATRON_SDC)
set_propagated_clock [all_clocks]

# Legalize, with repair buffers of fence cells in their fence, and route what moved
source $::env(NATRON_FLOW_DIR)/fence_buffers.tcl
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
