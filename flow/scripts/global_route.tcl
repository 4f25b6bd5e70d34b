# Global routing, with setup and hold repaired again on its parasitics

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] backend.tcl]

load_clocked_stage 4_1_cts

# Signals and clocks on M2 to M7, so M8 and M9 carry only the grid
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock M4-$::env(MAX_ROUTING_LAYER)
# M2 and M3 also carry most pin access, so they are derated harder.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.25

pin_access
global_route -congestion_iterations 30 -congestion_report_iter_step 5 \
    -congestion_report_file $::build/5_1_global_route.congestion.rpt -verbose

# Repair on global-route parasitics, setup in the functional mode, the rest
# with scan_en free as after the tree
estimate_parasitics -global_routing
global_route -start_incremental
read_constraints func 1
repair_design -slew_margin $::env(SFA_SLEW_MARGIN) -cap_margin $::env(SFA_SLEW_MARGIN)
read_constraints func 0
repair_timing -setup -setup_margin $::env(SFA_SETUP_MARGIN) -skip_crit_vt_swap
read_constraints func 1
repair_timing -hold -hold_margin $::env(SFA_CTS_HOLD_MARGIN)
legalize
global_route -end_incremental -congestion_report_file $::build/5_1_global_route.congestion.rpt
estimate_parasitics -global_routing

save_stage 5_1_global_route
report_stage global_route
read_constraints func 0
report_backend 5_1_global_route
