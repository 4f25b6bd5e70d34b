# Repair on the routed database: slew, capacitance and hold misses that the
# extracted parasitics show

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] backend.tcl]

load_clocked_stage 5_2_detail_route
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.25

# Parasitics of the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::build/5_3_eco.before.spef
read_constraints func 0
foreach corner {slow fast} {
    read_spef -corner $corner $::build/5_3_eco.before.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators

set masters [dict create]
foreach inst [[block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repairs
# Electrical repair in the functional mode, then hold with scan_en free so
# that the shift paths are repaired too. Only misses are repaired here; the
# margins belong to the stages before routing.
global_route -start_incremental
repair_design -slew_margin $::env(SFA_ECO_SLEW_MARGIN) -cap_margin $::env(SFA_ECO_SLEW_MARGIN)
read_constraints func 1
foreach corner {slow fast} {
    read_spef -corner $corner $::build/5_3_eco.before.spef
}
repair_timing -hold -hold_margin $::env(SFA_ECO_HOLD_MARGIN)

# Only new and resized cells may move.
set changed {}
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend changed $name
        $inst setPlacementStatus PLACED
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
legalize
foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
global_route -end_incremental -congestion_report_file $::build/5_3_eco.congestion.rpt
puts "ECO cells new or resized: [llength $changed]"

# Route
# On a routed database the router lays every net again over its old wires
# (1.4 million markers after its first pass in a trial), so after a change
# all signal wires are removed and the nets are routed afresh from their
# guides. Without a change the routed database stands as it is.
set markers $::build/5_3_eco.drc.rpt
if {[llength $changed]} {
    foreach net [[block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
    }
    detailed_route -output_drc $markers -droute_end_iter $::env(SFA_ROUTE_ITERATIONS) \
        -drc_report_iter_step 10 -verbose 1
    save_stage 5_3_eco
} else {
    # The extraction drops the router's patches from the database in memory,
    # so the unchanged database is copied rather than written again.
    file copy -force $::build/5_2_detail_route.drc.rpt $markers
    file copy -force $::build/5_2_detail_route.odb $::build/5_3_eco.odb
}

report_stage eco
report_markers $markers $::build/5_3_eco.drc.txt

extract_routed 5_3_eco
report_check_types -max_slew -max_capacitance -violators
report_backend 5_3_eco
