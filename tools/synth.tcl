# Natron-TL synthesis with gatesyn
#
# Run from the repository root as: gatesyn tools/synth.tcl OUT_DIR RTL_FILES...

set out_dir [lindex $argv 0]
set rtl_files [lrange $argv 1 end]
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out_dir
if {[info exists ::env(NATRON_THREADS)]} {
  set_thread_count $::env(NATRON_THREADS)
}

# Read the slow corner, LVT only, with the register files last
set lib_dir $platform/lib/NLDM
foreach group {AO_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz OA_LVT_SS_nldm_211120.lib.gz
               SEQ_LVT_SS_nldm_220123.lib SIMPLE_LVT_SS_nldm_211120.lib.gz} {
  read_liberty $lib_dir/asap7sc7p5t_$group
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeregfile_64x64.lib
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef -library [list $platform/lef/fakeregfile_128x64.lef $platform/lef/fakeregfile_64x64.lef]

# Bar the cells the platform bars, and the flop with Q, which has no scan twin
# The scan swap after the floorplan replaces each DFFHQN with the SDFH of its size, so only those may be mapped.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_L DFFLQx4_ASAP7_75t_L}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_port_buffer BUFx2_ASAP7_75t_L

# Keep every register the RTL writes
# The shadow engine and both lockstep delay lines equal the primary from reset on, and would be merged.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep the engines apart, so that their cells carry their instance paths into the fences
# A name before a slash keeps the module of that instance, whatever follows the slash.
set_keep_hierarchy -as_named {u_engine.u_oce_primary/x u_engine.u_oce_shadow/x}

# Read the design
read_rtl -top natron_tl {*}$rtl_files
if {[info exists ::env(CPU_QUEUE_DEPTH)] && $::env(CPU_QUEUE_DEPTH) ne ""} {
  read_rtl -parameter CPU_QUEUE_DEPTH=$::env(CPU_QUEUE_DEPTH)
}
read_sdc -read_dir /opt/signoff constraints/natron_tl.func.sdc

# Keep the instantiated clock and scan cells
# The scan output gates drive a constant until the chains are stitched, so they would be removed.
set_dont_touch [get_cells {*u_scan_port.u_and *clk_mux.u_mux *clk_mux.u_sel_inv *rb_free.u_buf *rg_*.u_gate.u_icg}]

# Build and write
# The highest effort takes about three minutes. It keeps the starting utilization of the fixed outline within
# the floorplan target after the ECC injection columns added about 250 um2 at the default effort. Area is the
# goal beside the constraints, because the outline is fixed.
synthesize -effort max -goal area -stages $out_dir/stages
write_netlist -flat -paths $out_dir/natron_tl.v
report_results
report_cell_usage -flat
